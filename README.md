# Tobago-BPU

Tobago-BPU is the branch direction predictor of a server core's front end: a
TAGE predictor with six tagged tables of geometric history length and a base
table, interleaved over four single-ported bank partitions. It accepts one
request with two fetch-block addresses per cycle and returns two predictions of
four branch slots each, six cycles later, while it takes branch updates as
read-modify-writes into the cycles that no prediction uses. It is built in ASAP7
at 850 MHz (1,176 ps) as four hardened banks (`tobago_bank`, seven SRAM macros
each) and a spine at the top (`tobago_bpu`), with 28 SRAMs in all.

![Top level after routing, with the spine's cells and its spare clusters (yellow) between the four banks](runs/top.png)

## Targets and results

The table gives the specification's targets against the figures of run 27,
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
455af7d, release 1.4 (record `runs/26_release.rst`). Figures that rest on the
SRAM models (typical-only views, and the SRAM power that the requirements
give) are estimates.

| Target | Limit | Measured (run 27) | Where measured |
|---|---|---|---|
| Predictions per cycle, sustained workload | at least 2.0 | 2.000 | bench, workload run |
| Updates accepted per cycle, same workload | at least 0.75 | 0.833 | bench, workload run |
| Registered address to registered prediction | at most 6 cycles | 6 | bench, workload run |
| BIST, March C- on all 28 macros | at most 3,500 cycles | 2,576 (RTL), 2,571 to 2,576 (final netlists) | bench, bist run; check-bist-gate |
| Setup slack at SS 0.63 V 100 C, 5% OCV, every mode | at least 0 | bank +73.9 ps, top +59.2 ps, flat +54.1 ps | sign-off at both levels, flat script |
| Hold slack at FF and SS | at least 0 | bank +15.0 ps, top +16.7 ps, flat +15.7 ps | sign-off at both levels, flat script |
| Outline | 11,250 um2 bank, 51,800 um2 top | 85.968 x 130.140 um (11,188 um2), 198.018 x 260.550 um (51,594 um2) | sign-off goals (die area) |
| Starting utilization of the banks, spares counted | 56% (floorplan check: plus or minus 2 points) | 57.3% (56.2% without the spares) | floorplan report and check of the bank |
| Plain channels between partitions | at most 10 um | 0.228 um between the banks of a column | floorplan check |
| SLVT share of cells (final netlists) | at most 25% | 1.0% bank, 0.6% spine | report-clocks |
| Static IR drop (estimate) | 1% bank, 2% top | 0.54% bank, 0.95% top | sign-off at both levels |
| Power in the workload (estimate) | none | 48.3 mW a bank, 201.8 mW the block | sign-off at both levels |
| Scan chains | at most 200 flops, none across a partition | 19 of 174 to 175 per bank, 24 of 172 to 173 in the spine, 100 at the top | check-scan |
| Synthesized cells (estimates 22,000 a bank, 14,000 spine) | ceiling 44,000 and 28,000 | 21,440 a bank, 15,184 spine | sign-off size check |
| Spine cells after routing | at most 24,000 with the spares | 22,931 (22,165 without the 766 spares) | cells report of the routed spine, report-spares |
| Spare cells | about 2% (1.5 to 3%), a complete cluster within reach of every register | bank 552 in 24 clusters (1.9%), spine 766 in 26 (3.3%); reach at most 16.0 and 15.3 um against 20 um | report-spares |
| Metal-only ECO of status page 2 on the spares | at most half of each kind within reach | 123 spares, at most 50% of a kind; frozen, routing, design, equiv, rtl, slack and drc passed | make eco, run record 25 |

## Status

Both levels are signed off at release 1.4. Run 27, `make signoff` with the
sign-off's release bars from a clean checkout of commit 455af7d, gave SIGNOFF
PASS at tobago_bank and at tobago_bpu, with the bank's die at 11,188 um2
against the specification's 11,250 um2 and the top's at 51,594 um2 against
51,800 um2, and every own check passed, the spare report among them. The
sign-off command refuses `--record` and `--release` in one run, so run 26
wrote the record (`runs/signoff.csv`) on commit 71ef2bb first, with the same
build inputs; both runs built the same views, checksum for checksum, but for
the dates inside the top's merged GDS. The pending list (`signoff/pending`)
holds no item.

Release 1.4 puts spare cells into the base layers of both levels and adds a
metal-only ECO stage (specification, section 12.4; integration notes, section
12; run record 25). The spares were sized by the change that the next release
is to make, status page 2, written on a branch that does not land: 16 flops
and 108 gates of the spare kinds. The bank holds 24 clusters of 23 cells on a
grid in its channels and logic, and the spine 18 of those and 8 richer ones
beside its update, configuration and status logic. Every input of a spare is
on its cluster's TIELO, outputs are open, and the flow keeps every spare
fixed and untouched by name. The spare flops are clocked from the leaf of
their nearest register, and stay off the scan chains.

The ECO stage (`make eco ECO_PATCH=...`) synthesizes the patched sources,
derives the change by function against the base netlist, maps it onto the
spare kinds, proves it, wires it onto the nearest free spares of the routed
database and reroutes only the touched nets. Rehearsed on status page 2 on
this release's build, it used 123 spares (at most half of each kind within
reach), rerouted 159 nets and added, removed, resized or moved no cell, and
the sign-off's frozen, routing, design, equiv, rtl, slack and drc checks
passed on its result. The rehearsal's RTL did not land.

The function, the testbench's checks and the outlines did not change. The
bank's setup slack rose from +70.4 to +73.9 ps and its hold slack from +13.4
to +15.0 ps. The top's setup slack is +59.2 ps against +66.3 ps: its worst
path is the reset input's maximum delay, which counts from the clock of the
port delays' reference register and moves with it. The spine's tree takes no
buffer weaker than BUFx4, since a BUFx2 on its second level had made it
30 ps deeper, and its setup repair aims at 70 ps.

The RTL was frozen at commit bef0e17. Later RTL changes carry their reasons:
the spine's credit and response assertions, armed once a reset has been seen
(b3157b9), the write-back buffer's oldest-first drain order (04addab, run
record 14), and the held clean rows (fbf3873 and a12542c, run record 16). The
RTL and the testbench did not change in releases 1.3 and 1.4.

## Closed and open

Closed (figures from run 27, commit 455af7d):
- Specification, interface, integration notes and the plan's review with
  eleven cases (`doc/`), each case naming the run that covers it; reference
  model and self-checking testbench of twelve runs.
- RTL of both levels at full size: 21,440 cells a bank and 15,184 in the
  spine after synthesis, with the 28 SRAMs.
- Both levels from RTL to GDS on fixed outlines (85.968 x 130.140 um and
  198.018 x 260.550 um), routed with no violation, with the hand-off views of
  both levels (`make handoff`, with a manifest naming the commit and the run).
- Spare cells in the base layers of both levels (release 1.4): 552 in the
  bank and 766 in the spine, placed fixed at the floorplan, tied, kept and
  reported (`make report-spares`, with planted faults in
  `make check-spare-faults`), and their clock and power measured
  (`make report-spare-clock`).
- The metal-only ECO stage (`make eco`) and its sign-off configuration
  (`signoff/tobago_bpu_eco.toml`), rehearsed on status page 2 on this
  release's build (run record 25).
- Sign-off: SIGNOFF PASS at tobago_bank and at tobago_bpu in run 27 with the
  release bars, the record check among them, `make signoff` from a clean
  checkout, with every own check passed (scan shift through every chain,
  four-state reset, flat timing in func, bist and shift at SS and FF with the
  worst path across each bank boundary and from the block's inputs, BIST and
  capture on the final netlists, floorplan and scan rules, and the spare
  report). Mutants caught: bank 28 of 30 and 17 of 20, top 28 of 30 and 19 of
  20. DRC draws with seeds 1 to 4 at each level are listed in run record 26.
- The own checks listed above, each seen to fail on a planted bad input
  (`make check-own-faults check-floorplan-faults check-spare-faults`, on the
  build of run 26, whose layouts are those of run 27).
- Clock insertion and skew at the port registers of each bank instance and of
  the spine, the SLVT share (`make report-clocks`) and hold buffers by class
  (`make report-hold`), on the build of run 26.
- The measurements of the macro sides (`make report-halo`), of hold repair by
  class (`make report-hold`) and of the top's outline (`make report-outline`),
  on releases 1.2 and 1.3.

Open:
- No item is open in the sign-off's pending list.
- Known weaknesses:
  - The top's setup slack (+59.2 ps) is below release 1.3's +66.3 ps. Its worst
    path is the reset input's maximum delay, which counts from the clock of
    the register that the sign-off takes as the port delays' reference.
  - An ECO changes every signal layer from M1 to M7: the router rewires the
    touched nets from their pin access up, and holding the upper masks would
    need the held nets made special in a session of their own, which the
    stage does not do (run record 25).
  - An ECO's flops are not scanned: spare flops keep SI and SE tied, because
    a chain cannot take a flop in metal without changing its length and
    inversions.
  - The spine's spares are 3.3% of its cells, above the 3% usually planned,
    because its status clusters carry the kinds that status page 2 needs
    twice over.
  - The bank's clusters sit under global-route use of up to 97.5% of the
    capacity that the router's adjustment leaves (89% and 91% on M3 and M5
    over the median cluster); moving them to emptier places cost setup at
    both levels in the one trial made (run record 25).
  - The ASAP7 tie cells carry markers of two rules that the sign-off does not
    judge (LIG.LISD.S.7 and V0.S.1) in their own layouts, the same ten in
    every tie cell drawn, so every cluster has them.
  - The ECO's bench, gatesim and remaining checks were not run in the
    rehearsal, and its DRC covered the sign-off's sample; no sign-off
    configuration exists for an ECO of the bank.
  - A claim at a loop's start remains possible while the history of T5 or T6
    fills (one of 240 workload seeds from 61 to 300, run record 16).
  - A one-request loop with repairs inside it accepts 0.711 to 0.804 updates
    per cycle over seeds 1 to 10 (mean 0.770) with the held clean rows, so
    seed 8 falls under 0.75 (run record 21; 0.709 to 0.821 on the RTL of run
    15, run record 11). The testbench's loop run turns repairs off and no
    plusarg turns them on, so it was measured with a scratch copy that leaves
    them on; the testbench's own loop run, without repairs, gives 0.816 to
    0.830 (mean 0.825) on those seeds.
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
  - The floorplan check counts SLVT at detailed placement.
  - The flat timing check reads the slow-corner SPEF at both corners. The
    platform's single set of extraction rules makes it differ from the fast
    one only in the last digit of a few coupling capacitances (run 19).
  - The outline and macro-side measurements count track blocking
    approximately, and the global route's use counts a macro's blockage as
    use over the macro on M2 to M4.
  - The sign-off samples DRC windows; with the four extra draws at each level
    the union covers 80 of the bank's 126 windows and 257 of the top's 540, not
    the whole die (run record 26).

## Release 1.4

Release 1.4 is commit 455af7d with its records, built and checked by run 27
(`runs/26_release.rst`, which also holds run 26, the record run). It adds
spare cells to the base layers of both levels, on the outlines of release 1.3,
and the metal-only ECO stage, rehearsed on status page 2 (run record 25). The
spine holds 22,931 cells after routing, 766 of them spares. It hands off both
levels' merged GDS, abstracts, Liberty at SS, TT and FF (estimates), final
netlists, parasitics per corner and constraints per mode, every view new
(`doc/integration.rst`, section 11). The base of a later ECO is this release's
routed database, which a checkout of the release commit rebuilds exactly with
`make handoff` at the pinned thread count; run record 26 lists the checksums
to compare. Both levels are signed off.

## Release 1.3

Release 1.3 is commit 63e2899 with its records, built and checked by run 24
(`runs/23_release.rst`, which also holds run 23, the record run). Its bank is
85.968 x 130.140 um (11,188 um2, from 11,831), with the macro halos by side,
and its top 198.018 x 260.550 um (51,594 um2, from 54,390), with the banks of
a column 0.228 um apart (specification, sections 12.1 and 12.2; run record 22).
The spine holds 21,794 cells after routing. It hands off both levels' merged
GDS, abstracts, Liberty at SS, TT and FF (estimates, over the SRAMs'
typical-only views), final netlists, parasitics per corner and constraints per
mode (`doc/integration.rst`, section 11), every view new. Both levels are
signed off.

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
| `flow/` | layout stages by level (`flow/bank/`, `flow/top/`, shared in `flow/common/`, the metal-only ECO stage in `flow/eco/`) |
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
| `make signoff` | both levels from a clean checkout, the sign-off command at each level, then the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` applies the release bars, in a run of its own) |
| `make check-scan check-reset-x check-flat-timing check-bist-gate check-capture-gate` | the own checks on the routed netlists |
| `make report-clocks` | clock insertion and skew at the port registers, and the SLVT share |
| `make report-outline` | the top's global-route use per layer and along the spine with a map, pin room, row use and channel contents |
| `make report-halo` | each side of the bank's macros: pins, routes off the pins, global-route use near the edges and across the columns, rows, taps, grid and spacing |
| `make report-hold` | each level's hold buffers by class of path, and hold slack by class at global route and routed, with the loss between them |
| `make report-spares` | each level's spares by kind and cluster, every register's reach to a complete cluster, the ties, the final database against the floorplan, and the global-route use over each cluster |
| `make report-spare-clock` | each spare flop's clock arrival against its leaf, and the spares' power |
| `make eco ECO_PATCH=CHANGE.patch [ECO_LEVEL=top] [ECO_BASE=build]` | a metal-only ECO of a routed level on its spares, in `build/eco_top/`; `make eco-signoff` signs it off with `signoff/tobago_bpu_eco.toml` |
| `make check-own-faults check-floorplan-faults check-spare-faults` | each own check seen to fail on a planted bad input |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the bank's flow through global placement with an equivalence check of
that netlist against the RTL, `signoff run --early` on both levels, and the
floorplan and scan check of the placed bank and of the placed top (the top's
from release 1.2 on; `CI_TOP_LAYOUT=0` leaves it out).
