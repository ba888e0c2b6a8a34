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

The table gives the specification's targets against the figures of run 24,
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit 63e2899,
release 1.3 (record `runs/23_release.rst`). Figures that rest on the SRAM
models (typical-only views, and the SRAM power that the requirements give) are
estimates.

| Target | Limit | Measured (run 24) | Where measured |
|---|---|---|---|
| Predictions per cycle, sustained workload | at least 2.0 | 2.000 | bench, workload run |
| Updates accepted per cycle, same workload | at least 0.75 | 0.833 | bench, workload run |
| Registered address to registered prediction | at most 6 cycles | 6 | bench, workload run |
| BIST, March C- on all 28 macros | at most 3,500 cycles | 2,576 (RTL), 2,571 to 2,576 (final netlists) | bench, bist run; check-bist-gate |
| Setup slack at SS 0.63 V 100 C, 5% OCV, every mode | at least 0 | bank +70.4 ps, top +66.3 ps, flat +48.3 ps | sign-off at both levels, flat script |
| Hold slack at FF and SS | at least 0 | bank +13.4 ps, top +17.5 ps, flat +12.6 ps | sign-off at both levels, flat script |
| Outline | 11,250 um2 bank, 51,800 um2 top | 85.968 x 130.140 um (11,188 um2), 198.018 x 260.550 um (51,594 um2) | sign-off goals (die area) |
| Starting utilization of the banks | 56% (floorplan check: plus or minus 2 points) | 56.2% | floorplan report of the bank |
| Plain channels between partitions | at most 10 um | 0.228 um between the banks of a column | floorplan check |
| SLVT share of cells (final netlists) | at most 25% | 1.7% bank, 0.2% spine | report-clocks |
| Static IR drop (estimate) | 1% bank, 2% top | 0.50% bank, 0.95% top | sign-off at both levels |
| Power in the workload (estimate) | none | 48.3 mW a bank, 201.4 mW the block | sign-off at both levels |
| Scan chains | at most 200 flops, none across a partition | 19 of 174 to 175 per bank, 24 of 172 to 173 in the spine, 100 at the top | check-scan |
| Synthesized cells (estimates 22,000 a bank, 14,000 spine) | ceiling 44,000 and 28,000 | 21,440 a bank, 15,184 spine | sign-off size check |
| Spine cells after routing (release 1.3) | at most 24,000 | 21,794 (2,690 hold buffers) | sign-off, report-hold |

## Status

Both levels are signed off at release 1.3. Run 24, `make signoff` with the
sign-off's release bars from a clean checkout of commit 63e2899, gave SIGNOFF
PASS at tobago_bank and at tobago_bpu, with the bank's die at 11,188 um2
against the specification's 11,250 um2 and the top's at 51,594 um2 against
51,800 um2, and every own check passed. The sign-off command refuses
`--record` and `--release` in one run, so run 23 wrote the record
(`runs/signoff.csv`) on commit 6093ed8 first, with the same build inputs. The
pending list (`signoff/pending`) holds no item.

Release 1.3 cut the bank's macro halos to what each side was measured to need
(run record 22, `make report-halo`): 1.08 um on the pin side, 0.216 um on the
other sides that face cells, and 1.056 um at the columns' ends, whose M2 and M4
tracks carry the routes that cross a column (with none there, M6 over the
middle column filled to 100%). The bank shrank from 11,831 to 11,188 um2 at
56.2% starting utilization, and the top, with the banks of a column 0.228 um
apart and its 26.082 um spine, from 54,390 to 51,594 um2. The spine's width is
set by its busiest band; a trial at 24.516 um filled edges there and deepened
the clock tree.

The spine's hold buffers fell from 8,948 to 2,690 and its cells after routing
from 27,919 to 21,794. The cause of the 40 ps margin was in the flow: it read
the constraints before any parasitics, so the register that the port delays
count from was chosen on bare cell delays and, with wires, was clocked about 17 ps
after the mean. The repair then saw 42 ps of hold on input paths that sign-off
timed at 25 ps. The update port registers were never late; they are clocked
5 ps before the spine's mean. Both levels now read their constraints after the
parasitics, and the top repairs hold by class of path from the slack that
detailed routing was measured to take (`make report-hold`): 20 ps inside the
spine, 10 ps more on input paths for flat timing, and no padding of ends that
meet the margin.

The bank's setup slack fell from +90.5 to +70.4 ps, because the routes that
cross its macro columns are fuller on the smaller outline; its hold slack rose
from +11.0 to +13.4 ps and its IR drop is 0.50% against its 1% share. The
top's setup slack rose from +38.7 to +66.3 ps, its hold slack is +17.5 ps
(+28.0 ps with the 40 ps margin), and its IR drop 0.95% against its 2% share.

The RTL was frozen at commit bef0e17. Later RTL changes carry their reasons:
the spine's credit and response assertions, armed once a reset has been seen
(b3157b9), the write-back buffer's oldest-first drain order (04addab, run
record 14), and the held clean rows (fbf3873 and a12542c, run record 16). The
RTL and the testbench did not change in release 1.3.

## Closed and open

Closed (figures from run 24, commit 63e2899):
- Specification, interface, integration notes and the plan's review with
  eleven cases (`doc/`), each case naming the run that covers it; reference
  model and self-checking testbench of twelve runs.
- RTL of both levels at full size: 21,440 cells a bank and 15,184 in the
  spine after synthesis, with the 28 SRAMs.
- Both levels from RTL to GDS on fixed outlines (from release 1.3, 85.968 x
  130.140 um and 198.018 x 260.550 um), routed with no violation, with the
  hand-off views of both levels (`make handoff`, with a manifest naming the
  commit and the run).
- Sign-off: SIGNOFF PASS at tobago_bank (29 checks passed) and at tobago_bpu
  (30 passed) in run 24 with the release bars, the record check among them,
  `make signoff` from a clean checkout, with every own check
  passed (scan shift through every chain, four-state reset, flat timing in
  func, bist and shift at SS and FF with the worst path across each bank
  boundary and from the block's inputs, BIST and capture on the final
  netlists, floorplan and scan rules with the halos by side). Mutants caught:
  bank 28 of 30 and 17 of 20, top 28 of 30 and 19 of 20. DRC draws with seeds
  1 to 4 at each level are listed in run record 23.
- The own checks listed above, each seen to fail on a planted bad input
  (`make check-own-faults check-floorplan-faults`, on the build of run 23).
- Clock insertion and skew at the port registers of each bank instance and of
  the spine, and the SLVT share (`make report-clocks`, on the build of run 23).
- The measurements of the macro sides (`make report-halo`), of hold repair by
  class (`make report-hold`) and of the top's outline (`make report-outline`),
  on release 1.2 and on release 1.3.

Open:
- No item is open in the sign-off's pending list.
- Known weaknesses:
  - The bank's setup slack (+70.4 ps) is 20 ps below that of releases 1.1 and
    1.2: the smaller outline fills the routes across the macro columns (M6
    over the middle column at 97.2% at global route, run record 22).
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
    netlists hold 1.7% in the bank.
  - The flat timing check reads the slow-corner SPEF at both corners. The
    platform's single set of extraction rules makes it differ from the fast
    one only in the last digit of a few coupling capacitances (run 19).
  - The outline and macro-side measurements count track blocking
    approximately, and the global route's use counts a macro's blockage as
    use over the macro on M2 to M4.
  - The sign-off samples DRC windows; the four extra draws at each level cover
    more of the die but not all of it (run record 23).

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
| `make signoff` | both levels from a clean checkout, the sign-off command at each level, then the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` applies the release bars, in a run of its own) |
| `make check-scan check-reset-x check-flat-timing check-bist-gate check-capture-gate` | the own checks on the routed netlists |
| `make report-clocks` | clock insertion and skew at the port registers, and the SLVT share |
| `make report-outline` | the top's global-route use per layer and along the spine with a map, pin room, row use and channel contents |
| `make report-halo` | each side of the bank's macros: pins, routes off the pins, global-route use near the edges and across the columns, rows, taps, grid and spacing |
| `make report-hold` | each level's hold buffers by class of path, and hold slack by class at global route and routed, with the loss between them |
| `make check-own-faults check-floorplan-faults` | each own check seen to fail on a planted bad input |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the bank's flow through global placement with an equivalence check of
that netlist against the RTL, `signoff run --early` on both levels, and the
floorplan and scan check of the placed bank and of the placed top (the top's
from release 1.2 on; `CI_TOP_LAYOUT=0` leaves it out).
