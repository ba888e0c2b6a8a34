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

The table gives the specification's targets against the figures of run 21,
`make signoff` from a clean checkout of commit 6473282, release 1.2 (record
`runs/21_release.rst`). Figures that rest on the SRAM models (typical-only
views, and the SRAM power that the requirements give) are estimates.

| Target | Limit | Measured (run 21) | Where measured |
|---|---|---|---|
| Predictions per cycle, sustained workload | at least 2.0 | 2.000 | bench, workload run |
| Updates accepted per cycle, same workload | at least 0.75 | 0.833 | bench, workload run |
| Registered address to registered prediction | at most 6 cycles | 6 | bench, workload run |
| BIST, March C- on all 28 macros | at most 3,500 cycles | 2,576 (RTL), 2,571 to 2,576 (final netlists) | bench, bist run; check-bist-gate |
| Setup slack at SS 0.63 V 100 C, 5% OCV, every mode | at least 0 | bank +90.5 ps, top +38.7 ps, flat +59.5 ps | sign-off at both levels, flat script |
| Hold slack at FF and SS | at least 0 | bank +11.0 ps, top +28.0 ps, flat +11.7 ps | sign-off at both levels, flat script |
| Outline | 11,831 um2 bank, 54,400 um2 top | 89.424 x 132.300 um (11,831 um2), 204.930 x 265.410 um (54,390 um2) | sign-off goals (die area) |
| Starting utilization of the banks | 56% (floorplan check: plus or minus 2 points) | 57.7% | floorplan report of the bank |
| Plain channels between partitions | at most 10 um | 0.756 um between the banks of a column | floorplan check |
| SLVT share of cells (final netlists) | at most 25% | 2.8% bank, 0.2% spine | report-clocks |
| Static IR drop (estimate) | 1% bank, 2% top | 0.41% bank, 1.03% top | sign-off at both levels |
| Power in the workload (estimate) | none | 48.4 mW a bank, 202.5 mW the block | sign-off at both levels |
| Scan chains | at most 200 flops, none across a partition | 19 of 174 to 175 per bank, 24 of 172 to 173 in the spine, 100 at the top | check-scan |
| Synthesized cells (estimates 22,000 a bank, 14,000 spine) | ceiling 44,000 and 28,000 | 21,440 a bank, 15,184 spine | sign-off size check |

## Status

Both levels are signed off at release 1.2. Run 21, `make signoff` from a clean
checkout of commit 6473282, gave SIGNOFF PASS at tobago_bank and at tobago_bpu,
with the top's die at 54,390 um2 against the specification's 54,400 um2, and
every own check passed. The pending list (`signoff/pending`) holds no item.

Release 1.2 reduced the top only (run records 20 and 21). A measurement of
release 1.1 (`make report-outline`) showed the 8.05 um channel between the banks
of a column holding no cell and no wire that needed it, and the 30 um spine's
vertical layers at 39% of their free tracks, up to 72% in its busiest band. The
banks of a column now stand 0.756 um apart and the spine is 26.082 um wide, the
widest in whole sites within the limit. The scan ports of the chains in the
north half moved to the north edge, which took 100 long scan nets out of the
spine's middle, and the pins may use the spine to 0.5 um from the banks. The
hold repair at global route went from 30 to 40 ps, because detailed routing now
takes up to 13 ps from the update inputs' hold paths. The global route has no
overflow (43% of the free tracks of M3, M5 and M7 in the spine, at most 80% in a
band), and the top's setup slack rose from +33.2 to +38.7 ps, its hold slack
from +24.5 to +28.0 ps, the flat setup slack from +39.7 to +59.5 ps, with flat
hold at +11.7 ps as before, and the top's IR drop is 1.03% against its 2%
share (1.02% before). The bank, its views, the RTL and the testbench are those
of release 1.1: the bank's nine hand-off views carry release 1.1's checksums.

Earlier, run 17 signed off the bank but the top failed its electrical check on
the scan enable tree, which a last electrical repair in the flow's own mode
fixed (96d4a5b, run record 17). The workload's last claim (1.999 predictions
per cycle in run 15) was removed by holding the newer clean row while a queue
head waits (fbf3873, a12542c, run record 16); over workload seeds 61 to 300 one
claim remains, at a loop's start while T6's history fills, which the
specification's claim bound covers.

The RTL was frozen at commit bef0e17. Later RTL changes carry their reasons:
the spine's credit and response assertions, armed once a reset has been seen
(b3157b9), the write-back buffer's oldest-first drain order (04addab, run
record 14), and the held clean rows (fbf3873 and a12542c, run record 16).

## Closed and open

Closed (figures from run 21, commit 6473282):
- Specification, interface, integration notes and the plan's review with
  eleven cases (`doc/`), each case naming the run that covers it; reference
  model and self-checking testbench of twelve runs.
- RTL of both levels at full size: 21,440 cells a bank and 15,184 in the
  spine after synthesis, with the 28 SRAMs.
- Both levels from RTL to GDS on fixed outlines (89.424 x 132.300 um and, from
  release 1.2, 204.930 x 265.410 um), routed with no violation, with the
  hand-off views of both levels (`make handoff`, with a manifest naming the
  commit and the run).
- Sign-off: SIGNOFF PASS at tobago_bank (28 checks passed) and at tobago_bpu
  (29 passed, die area 54,390 um2 of at most 54,400) in run 21, `make signoff`
  from a clean checkout, with every own check passed (scan shift through every
  chain, four-state reset, flat timing in func, bist and shift at SS and FF
  with the worst path across each bank boundary, BIST and capture on the final
  netlists, floorplan and scan rules with the new gaps, spine and pin halves).
  Mutants caught: bank 28 of 30 and 17 of 20, top 28 of 30 and 19 of 20.
- The own checks listed above, each seen to fail on a planted bad input
  (`make check-own-faults check-floorplan-faults`, on the build of run 21),
  with a new fault for a test port on the wrong edge.
- Clock insertion and skew at the port registers of each bank instance and of
  the spine, and the SLVT share (`make report-clocks`, on the build of run 21).
- The outline measurement of release 1.1 and of release 1.2
  (`make report-outline`, maps `runs/20_usage_1_1.png` and `runs/21_usage.png`).

Open:
- No item is open in the sign-off's pending list.
- Known weaknesses:
  - A claim at a loop's start remains possible while the history of T5 or T6
    fills (one of 240 workload seeds from 61 to 300, run record 16).
  - A one-request loop with repairs inside it accepts 0.711 to 0.804 updates
    per cycle over seeds 1 to 10 (mean 0.770) with the held clean rows, so
    seed 8 falls under 0.75 (run record 21; 0.709 to 0.821 on the RTL of run
    15, run record 11). The locked testbench cannot select this case (its loop
    run turns repairs off, and no plusarg turns them on), so it was measured
    with a scratch copy that leaves them on; the locked testbench's own loop
    run, without repairs, gives 0.816 to 0.830 (mean 0.825) on those seeds.
  - The bank sends one RMW read a cycle, so an aging sweep under traffic is
    long.
  - The bank's mutant survivors are a reset term hidden by the reset sweep, an
    enable stuck at 1 whose extra reads nothing takes, and compactor loads
    outside test mode (run records 10 and 16). The top's are a clear term that
    no port can see, an inverted age bit (most likely between two entries
    allocated one after the other, whose drain order changes no value read),
    and a miss count whose inverted bit still reaches 7 at the eighth miss (run
    records 16, 19 and 21).
  - The testbench does not see a macro that holds its clean rows while the
    queue head does not need it, nor a drain-row bit stuck at the value that
    the buffer run's rows give it.
  - The SRAM models have typical views only, so every SRAM-based figure is an
    estimate.
  - The floorplan check counts SLVT at detailed placement, where the final
    netlists hold 2.8% in the bank.
  - The flat timing check reads the slow-corner SPEF at both corners. The
    platform's single set of extraction rules makes it differ from the fast
    one only in the last digit of a few coupling capacitances (run 19).
  - The spine's port registers spread over 25 ps at FF (6 ps in release 1.1):
    the update port registers at the south end are clocked about 30 ps after
    the mean arrival that the port delays count from, which sets the top's
    worst hold path and its 40 ps repair margin (run record 20).
  - The outline measurement counts track blocking approximately (a track is
    blocked where a supply wire or blockage comes within the layer's spacing
    plus half its width).

## Release 1.2

Release 1.2 is commit 6473282 with its records, built and checked by run 21
(`runs/21_release.rst`). Its top is 204.930 x 265.410 um (54,390 um2, from
56,960), with the banks of a column 0.756 um apart, a 26.082 um spine, and the
test ports of the north chains on the north edge (specification, sections 12.2
and 12.3; interface, section 1.1). It hands off both levels' merged GDS,
abstracts, Liberty at SS, TT and FF (estimates, over the SRAMs' typical-only
views), final netlists, parasitics per corner and constraints per mode
(`doc/integration.rst`, section 11). The bank's views are those of release
1.1, checksum for checksum. Both levels are signed off.

## Release 1.1

Release 1.1 is commit ee796f9 with its records, built and checked by run 19
(`runs/19_release.rst`), on the outline of RTL freeze (208.872 x 272.700 um).
Both levels were signed off.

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
| `make report-outline` | the top's global-route use per layer and along the spine with a map, pin room, row use and channel contents |
| `make check-own-faults check-floorplan-faults` | each own check seen to fail on a planted bad input |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the bank's flow through global placement with an equivalence check of
that netlist against the RTL, `signoff run --early` on both levels, and the
floorplan and scan check of the placed bank and of the placed top (the top's
from release 1.2 on; `CI_TOP_LAYOUT=0` leaves it out).
