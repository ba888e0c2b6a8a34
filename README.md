# Tobago-BPU

Tobago-BPU is the branch direction predictor of a server core's front end: a
TAGE predictor with six tagged tables of geometric history length and a base
table, interleaved over four single-ported bank partitions. It accepts one
request with two fetch-block addresses per cycle and returns two predictions of
four branch slots each, six cycles later, while it takes branch updates as
read-modify-writes into the cycles that no prediction uses. It is built in ASAP7
at 850 MHz (1,176 ps) as four hardened banks (`tobago_bank`, seven SRAM macros
each) and a spine at the top (`tobago_bpu`), with 28 SRAMs in all.

![Top level after routing: four banks beside the spine](runs/top.png)

## Targets and results

The table gives the specification's targets against the figures of run 15,
`make signoff` from a clean checkout of commit bfd3f15 (record
`runs/15_release.rst`). Figures that rest on the SRAM models (typical-only
views, and the SRAM power that the requirements give) are estimates.

| Target | Limit | Measured (run 15) | Where measured |
|---|---|---|---|
| Predictions per cycle, sustained workload | at least 2.0 | 1.999 (open) | bench, workload run |
| Updates accepted per cycle, same workload | at least 0.75 | 0.834 | bench, workload run |
| Registered address to registered prediction | at most 6 cycles | 6 | bench, workload run |
| BIST, March C- on all 28 macros | at most 3,500 cycles | 2,576 (RTL), 2,576 (final netlists) | bench, bist run; check-bist-gate |
| Setup slack at SS 0.63 V 100 C, 5% OCV, every mode | at least 0 | bank +74.1 ps, top +47.1 ps, flat +51.8 ps | sign-off at both levels, flat script |
| Hold slack at FF and SS | at least 0 | bank +13.1 ps, top +13.1 ps, flat +4.3 ps | sign-off at both levels, flat script |
| Outline | 11,831 um2 bank, 56,960 um2 top | 89.424 x 132.300 um, 208.872 x 272.700 um | sign-off goals (die area) |
| Starting utilization of the banks | 56% (floorplan check: plus or minus 2 points) | 57.3% | floorplan report of the bank |
| Plain channels between partitions | at most 10 um | 8.05 um | floorplan check |
| SLVT share of cells (final netlists) | at most 25% | 2.0% bank, 0.7% spine | report-clocks |
| Static IR drop (estimate) | 1% bank, 2% top | 0.49% bank, 1.02% top | sign-off at both levels |
| Power in the workload (estimate) | none | 48.2 mW a bank, 202.3 mW the block | sign-off at both levels |
| Scan chains | at most 200 flops, none across a partition | 19 of 173 to 174 per bank, 24 in the spine, 100 at the top | check-scan |
| Synthesized cells (estimates 22,000 a bank, 14,000 spine) | ceiling 44,000 and 28,000 | 21,053 a bank, 15,184 spine | sign-off size check |

## Status

The bank is signed off and the top is not. Run 15 gave SIGNOFF PASS at
`tobago_bank` (28 checks passed) and SIGNOFF OPEN at `tobago_bpu` (28 passed,
the goals check open), and every own check passed: scan shift through all 19
bank chains and 100 top chains at gate level, the four-state reset check of
both levels' synthesized and final netlists, flat timing across both levels at
SS and FF in func, bist and shift, BIST and the capture through every macro
collar on the final netlists of all four banks and the spine, and the
floorplan and scan rules.

The one open item is the sustained workload's 1.999 predictions per cycle
against the specification's 2.0. The workload's one-request loop has one claim:
while the loop's history settles, the lookups read eight different T5 rows in
37 consecutive cycles, so a queue head's RMW read waits past the 32-cycle
claim bound, which the specification allows. The same build over workload
seeds 1 to 60 had no claim (run record 14). It stands in `signoff/pending`.

The RTL was frozen at commit bef0e17. Two later RTL changes carry their
reasons: the spine's credit and response assertions, armed once a reset has
been seen (b3157b9), and the write-back buffer's oldest-first drain order
(04addab), whose reason is the buffer run's macro-6 case and an unbounded
lowest-first wait (run record 14).

## Closed and open

Closed (figures from run 15, commit bfd3f15):
- Specification, interface, integration notes and the plan's review with ten
  cases (`doc/`), each case naming the run that covers it; reference model and
  self-checking testbench of twelve runs (about 13 s).
- RTL of both levels at full size: 21,053 cells a bank and 15,184 in the
  spine after synthesis, with the 28 SRAMs.
- Both levels from RTL to GDS on fixed outlines (89.424 x 132.300 um and
  208.872 x 272.700 um), routed with no violation, with the hand-off views of
  both levels (`make handoff`, with a manifest naming the commit and the run).
- Sign-off of the bank (SIGNOFF PASS), and every check at the top but the
  workload goal: timing in every mode at SS and FF, DRC, LVS, IR drop, power,
  equivalence, crossings, coverage, mutants, gate-level runs, the top's check
  of its hardened bank, and the record (`runs/signoff.csv`).
- The own checks listed above, each seen to fail on a planted bad input
  (`make check-own-faults check-floorplan-faults`, run on earlier builds).
- Clock insertion and skew at the port registers of each bank instance and of
  the spine, and the SLVT share (`make report-clocks`, run record 12).

Open:
- `tobago_bpu:goals:bench_predictions_per_cycle`: 1.999 against 2.0 (above).
- Known weaknesses: a one-request loop with repairs inside it accepts 0.709 to
  0.821 updates per cycle over seeds 1 to 10 (mean 0.779), from two-macro
  commands and lookups that hold a tagged macro while the loop's history
  settles (run record 11); the bank sends one RMW read a cycle, so an aging
  sweep under traffic is long; the bank's mutant survivors are a reset term
  hidden by the reset sweep, an enable stuck at 1 whose extra reads nothing
  takes, and compactor loads outside test mode (run record 10); the SRAM models
  have typical views only, so every SRAM-based figure is an estimate; the
  floorplan check counts SLVT at detailed placement (16.6% in the bank), where
  the final netlists hold 2.0%; the flat timing check reads the slow-corner
  SPEF at both corners, which the platform's single set of extraction rules
  makes equal to the fast one.

## Release 1.0

Release 1.0 is commit bfd3f15 with its records, built and checked by run 15
(`runs/15_release.rst`). It hands off both levels' merged GDS, abstracts,
Liberty at SS, TT and FF (estimates, over the SRAMs' typical-only views),
final netlists, parasitics per corner and constraints per mode
(`doc/integration.rst`, section 11). The release is not signed off at the top,
because of the workload goal above; the bank is signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench (`tb/macros/`: SRAM models) |
| `constraints/` | SDC by level and mode (func, bist, shift) and the flow's own |
| `flow/` | layout stages by level (`flow/bank/`, `flow/top/`, shared in `flow/common/`) |
| `tools/` | everything that names a tool: synthesis script, make include, hooks, versions |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/`, `tests/` | the project's own checks, their benches and planted faults |
| `doc/` | specification, interface, integration notes, plan review |
| `runs/` | table of runs, a record of each run that decided something, sign-off excerpts, `signoff.csv` |

## Building and testing

The required tools are the sign-off command `signoff` (only its SIGNOFF PASS
signs the design off), the synthesis, layout, simulation and equivalence tools
named with their versions in `tools/README.rst`, OpenROAD and KLayout. All
results go to `build/`.

| Command | Result |
|---|---|
| `make ci` | the test command, run by `.ci/run` |
| `make bank` | the bank from RTL to GDS and its views for the top |
| `make top` | the top from RTL to GDS, with the banks merged |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both levels, with a manifest, in `build/handoff/` |
| `make signoff` | both levels from a clean checkout, the sign-off command at each level, then the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make check-scan check-reset-x check-flat-timing check-bist-gate check-capture-gate` | the own checks on the routed netlists |
| `make report-clocks` | clock insertion and skew at the port registers, and the SLVT share |
| `make check-own-faults check-floorplan-faults` | each own check seen to fail on a planted bad input |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the bank's flow through global placement with an equivalence check of
that netlist against the RTL, `signoff run --early` on both levels, and the
floorplan and scan check of the placed bank.
