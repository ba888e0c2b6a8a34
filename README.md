# Tobago-BPU

Tobago-BPU is the branch direction predictor of a server core's front end: a
TAGE predictor with six tagged tables of geometric history length and a base
table, interleaved over four single-ported bank partitions. It accepts one
request with two fetch-block addresses per cycle and returns two predictions of
four branch slots each, six cycles later, while it takes branch updates as
read-modify-writes into the cycles that no prediction uses. It is built in ASAP7
at 850 MHz (1,176 ps) as four hardened banks (`tobago_bank`, seven SRAM macros
each) and a spine at the top (`tobago_bpu`), with 28 SRAMs in all. A 1 GHz
speed grade of the same function is built on the same outlines and signed
off as `tobago_bank_1ghz` and `tobago_bpu_1ghz` (release 1.6).

![Top level after routing, with the spine's cells and its spare clusters (yellow) between the four banks](runs/top.png)

## Targets and results

The table gives the specification's targets against the figures of run 33,
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
3710782, release 1.6 (record `runs/32_release.rst`), for the 850 MHz release
and for the 1 GHz grade. The 850 MHz top's figures are those of the ECO's top
where they differ from the base's; the grade has no ECO, and status page 2 is
ordinary logic in it. Figures that rest on the SRAM models (typical-only
views, and the SRAM power that the requirements give) are estimates.

| Target | Limit | 850 MHz (run 33) | 1 GHz grade (run 33) | Where measured |
|---|---|---|---|---|
| Clock in func and bist | 1,176 ps and 1,000 ps | 1,176 ps | 1,000 ps | sign-off sdc check |
| Predictions per cycle, sustained workload | at least 2.0 | 2.000 | 2.000 | bench, workload run |
| Updates accepted per cycle, same workload | at least 0.75 | 0.833 | 0.833 | bench, workload run |
| Registered address to registered prediction | at most 6 cycles | 6 | 6 | bench, workload run |
| BIST, March C- on all 28 macros | at most 3,500 cycles | 2,576 (RTL), 2,571 to 2,576 (final netlists) | 2,576 (RTL), 2,571 to 2,576 (final netlists), at 1 GHz | bench, bist run; check-bist-gate |
| Setup slack at SS 0.63 V 100 C, 5% OCV, every mode | at least 0 | bank +73.9 ps, top +59.2 ps (base) and +55.7 ps (ECO), flat +54.1 ps | bank +54.0 ps, top +93.7 ps, flat +44.1 ps | sign-off at each configuration, flat script |
| Hold slack at FF and SS | at least 0 | bank +15.0 ps, top +16.7 ps (base and ECO), flat +15.7 ps | bank +13.1 ps, top +16.7 ps, flat +14.6 ps | sign-off at each configuration, flat script |
| Outline | 11,250 um2 bank, 51,800 um2 top | 85.968 x 130.140 um (11,188 um2), 198.018 x 260.550 um (51,594 um2) | the same | sign-off goals (die area) |
| Starting utilization of the banks, spares counted | 56% (floorplan check: plus or minus 2 points) | 57.22% (floorplan check) | 57.82% (floorplan check) | floorplan check of the bank |
| Plain channels between partitions | at most 10 um | 0.228 um between the banks of a column | the same | floorplan check |
| SLVT share of cells | at most 25% | 1.0% bank, 0.6% spine | 11.2% bank, 1.8% spine (2.4% and 0.04% at detailed placement) | check-slvt, floorplan check |
| Static IR drop (estimate) | 1% bank, 2% top | 0.54% bank, 0.95% top | 0.68% bank, 1.11% top (SRAM power 4.71 and 2.36 mW) | sign-off at each configuration |
| Power in the workload (estimate) | none | 48.3 mW a bank, 201.8 mW the block | 56.5 mW a bank, 235.8 mW the block | sign-off at each configuration |
| Scan chains | at most 200 flops, none across a partition | 19 of 174 to 175 per bank, 24 of 172 to 173 in the spine, 100 at the top; the ECO's 16 flops on none | 19 of 174 to 175 per bank, 100 at the top of 173 to 175; every spine flop chained, page 2's 16 among them | check-scan, floorplan check |
| Synthesized cells (estimates 22,000 a bank, 14,000 spine) | ceiling 44,000 and 28,000 | 21,440 a bank, 15,184 spine (15,504 for the patched spine) | 21,945 a bank, 15,579 spine | sign-off size check |
| Spine cells after routing | at most 24,000 with the spares | 22,931 (the ECO adds none) | 22,299 | cells report of the routed spine |
| Spare cells | about 2% (1.5 to 3%), a complete cluster within reach of every register | bank 552 in 24 clusters (1.9%), spine 766 in 26 (3.3%); reach at most 16.0 and 15.3 um against 20 um | the same clusters; reach at most 15.8 and 15.3 um | report-spares |
| Status page 2 as a metal-only ECO | no cell added, removed, resized or moved; at most half of each spare kind within reach | 0, 0, 0, 0; 123 spares, at most 50% of a kind; 161 nets rerouted (goal at most 200); masks M1 to M5 and V1 to V4 changed, V5 to M9 kept | not an ECO: page 2 is synthesized and scanned with the rest | sign-off of `signoff/tobago_bpu_eco.toml`, run records 28 and 29 |

![The 1 GHz grade's top after routing, with the spine's cells and its spare clusters (yellow)](runs/31_grade_top.png)

## Status

Release 1.6 adds a 1 GHz speed grade of release 1.5's function. Run 33,
`make signoff` with the sign-off's release bars from a clean checkout of
commit 3710782 (its last three sign-offs and the own checks run by hand in
the same build with the recipe's own commands, because the make at the
loaded machine's pace would not have ended within the working session; run
record 32), gave SIGNOFF PASS at all five configurations: tobago_bank,
tobago_bpu and tobago_bpu_eco at 850 MHz, and tobago_bank_1ghz and
tobago_bpu_1ghz at 1 GHz, with the dies within the specification's 11,250
and 51,800 um2, and every own check passed on both 850 MHz tops and on the
grade's top. Run 32, `make signoff-grade SIGNOFF_ARGS=--record` on commit
688f717 with the same build inputs, wrote the grade's record to
`runs/signoff.csv` first. The pending list (`signoff/pending`) holds no item.

The grade is built from a copy of the sources with status page 2 applied as
ordinary logic, its own constraints at 1,000 ps (`grade/1ghz/constraints/`)
and the flow files it changes (`grade/1ghz/flow/`): clock trees of SLVT
buffers at both levels, and no SLVT cell in placement and its repair. It
needed no RTL change. It is built in `build/1ghz/`, and its top reads the
views and the sign-off verdict of its own bank (specification, section 14;
run records 30 and 31). The 850 MHz build is unchanged: `make check-base`
passed in run 33, and the ECO's top rebuilt with run 30's checksums.

Release 1.5 adds status page 2, two counts of the branch updates with
misprediction, to the base layers of release 1.4 as a metal-only ECO. The RTL,
testbench, model and flow scripts of release 1.4 stay as they are, so a
checkout rebuilds release 1.4's base exactly; `make check-base` compares it
with digests of run 27's build before the ECO starts. The change of RTL,
model and tests is `eco/status_page_2.patch`. The ECO stage wires it onto 123
spares at the spine's south end, holds the change's nets to M5 and taps a
low buffered copy of any net that runs higher, so it changes M1 to M5 and V1
to V4 and keeps every mask from V5 up. The ECO's 16 flops are not scanned
(0.38% of the top's flops).

The testbench's page 2 cases were written from the specification by an author
other than the RTL's and run at the end of six of the twelve runs, because the
sign-off takes twelve runs at most; each of those runs keeps its own checks.
CI applies the patch to its copy and runs the ECO's bench (`--only
design,bench` on the ECO's configuration).

The RTL was frozen at commit bef0e17. Later RTL changes carry their reasons:
the spine's credit and response assertions, armed once a reset has been seen
(b3157b9), the write-back buffer's oldest-first drain order (04addab, run
record 14), and the held clean rows (fbf3873 and a12542c, run record 16). The
RTL and the testbench did not change in releases 1.3, 1.4 and 1.5; the change
of release 1.5 is the ECO's patch.

## Closed and open

Closed (figures from run 33, commit 3710782, for both grades; later commits
change records, documents and tool notes, and no build input):
- The 1 GHz speed grade (release 1.6): specified (specification, section 14;
  integration notes, section 13), measured on release 1.5's build by path
  class before planning (run record 30), its plan reviewed twice with every
  finding in the design review (G1 to G16), closed in three steps each judged
  at placement with the clock tree stood in and confirmed after routing (run
  record 31), and signed off at tobago_bank_1ghz and tobago_bpu_1ghz in run 33
  with every own check passed on its top: scan shift through every chain with
  page 2's flops on them, four-state reset with page 2 read as 0, flat timing
  at 1 GHz in func, bist and shift at SS and FF, BIST and capture on the
  final netlists, the floorplan and chain rules with the SLVT share at
  detailed placement, the spare report, and the SLVT share of both final
  netlists (`make check-slvt`, new in this release, with a planted netlist at
  40% that makes it fail). Its hand-off views are in `build/handoff_1ghz/`
  with a manifest that names the grade.
- Specification, interface, integration notes and the plan's review with
  eleven cases (`doc/`), each case naming the run that covers it; reference
  model and self-checking testbench of twelve runs.
- RTL of both levels at full size: 21,440 cells a bank and 15,184 in the
  spine after synthesis, with the 28 SRAMs.
- Both levels from RTL to GDS on fixed outlines (85.968 x 130.140 um and
  198.018 x 260.550 um), routed with no violation, with the hand-off views
  (`make handoff`, with a manifest naming the commit, the run, the ECO and the
  masks it changes).
- Spare cells in the base layers of both levels (release 1.4), and the
  metal-only ECO stage with its sign-off configuration.
- Status page 2 (release 1.5): specified (specification 8.5, interface 4.4 and
  4.5), modelled and tested in the ECO's patch, made as a metal-only ECO on
  release 1.4's rebuilt base and signed off by `signoff/tobago_bpu_eco.toml`
  with every check, the frozen layers V5 to M9 among them. The masks were
  found with the sign-off's frozen check listing every layer, and the attempt
  to keep the upper ones is kept (run record 28).
- The base check (`make check-base`) against release 1.4's digests
  (`eco/base_1.4.sha256`), with a planted moved cell (`make check-base-fault`).
- Sign-off: SIGNOFF PASS at tobago_bank, tobago_bpu and tobago_bpu_eco in runs
  30 and 33 with the release bars, `make signoff` from a clean checkout, with every
  own check passed on the base and on the ECO's top (scan shift through every
  chain, four-state reset with page 2 read as 0 after reset on the ECO, flat
  timing in func, bist and shift at SS and FF, BIST and capture on the final
  netlists, floorplan and scan rules, and the spare report, which counts the
  ECO's spares as used and lists the spares still free). Mutants caught: bank
  28 of 30 and 17 of 20, top and ECO 28 of 30 and 19 of 20.
- DRC draws with seeds 1 to 6 on the ECO's top: with the sign-off's sample they
  cover 308 of 540 windows and all 14 windows that hold an ECO wire (run record
  29).
- CI (`bash .ci/run` in a fresh clone with an empty environment and HOME): 10
  passed, 0 failed at 688f717 (89 minutes at 4 threads, beside run 32 at 12
  jobs and a DRC draw, so the machine was oversubscribed). The grade's steps
  add its bank's synthesis and placement, its top's synthesis, and four
  sign-off runs without the bench. Release 1.5's CI gave 8 passed, 0 failed at 99f5ad4 and d4e49e5 (26
  minutes at 8 threads beside run 29). CI was not timed alone in release 1.6. It runs the ECO's whole
  bench, all twelve runs with the page 2 cases, on the patched RTL (about 2.5
  minutes of it); run alone at 8 threads CI took 20 minutes in release 1.4.
- The own checks listed above, each seen to fail on a planted bad input
  (`make check-own-faults check-floorplan-faults check-spare-faults
  check-eco-spare-faults check-base-fault`).
- The measurements of clocks and SLVT share (`make report-clocks`), hold
  buffers by class (`make report-hold`), the macro sides (`make report-halo`)
  and the top's outline (`make report-outline`), on earlier releases.

Open:
- No item is open in the sign-off's pending list.
- Known weaknesses of the 1 GHz grade:
  - The grade's bank starts at 57.82% utilization, 0.18 points (11 um2) under
    the floorplan check's limit, so an RTL change that adds registers to the
    bank needs a new outline. A write-back depth of 8 would take the start
    under 50%, so it is no fallback on this outline.
  - The reset input's slack (+93.7 ps at the grade's top) is the period less
    the spine's insertion and the input delay, so it follows the tree and not
    the reset wire; the grade closed it with SLVT clock trees.
  - The bank's hold at FF is +13.1 ps, 1.9 ps under release 1.5's, and flat
    timing reads +14.6 ps.
  - Power in the workload is 17% higher than at 850 MHz (235.8 against 201.8
    mW, estimates), and the bank's SLVT share is 11.2%, with every clock
    buffer SLVT.
  - CI leaves out the grade's bench, coverage and mutants (they equal the
    ECO's, which CI runs), the grade top's layout and every routed check.
  - DRC of the grade is sampled: the bank by the sign-off's sample and draws
    with seeds 1 to 3 (76 of 126 windows), the top by the sign-off's sample
    alone (108 of 540 windows). The bank's seed 4 and the top's draws were
    stopped or not started, because a top draw would have taken about two
    hours beside the release run (run record 32).
  - The grade's six flow files (`grade/1ghz/flow/`) are whole copies of the
    release's placement, detailed placement and tree scripts with a few lines
    changed, so a fix to one of those scripts must be made in both. One set
    of scripts reading a grade's settings would serve both, but would change
    the inputs of the release's stages, which `make check-base` holds.
- Known weaknesses of the 850 MHz release:
  - The ECO's setup slack (+55.7 ps) is 3.5 ps below the base's (+59.2 ps),
    and the base's is below release 1.3's +66.3 ps. The worst path is the reset
    input's maximum delay, which counts from the clock of the register that
    the sign-off takes as the port delays' reference; the ECO's wires moved
    that choice to a register clocked 3.5 ps later (run record 28).
  - The ECO changes M1 to M5 and V1 to V4, five metal and four via masks.
    Holding its nets to M4 was not tried.
  - The ECO's flops are not scanned: spare flops keep SI and SE tied, because
    a chain cannot take a flop in metal without changing its length and
    inversions. A fault in the page 2 counts is seen only by reading page 2.
  - After the ECO the status clusters c02 to c05 hold 9 to 16 free cells
    each and lack several kinds, and the largest distance from a register to
    a cluster that still holds every kind is 22.95 um, above the 20 um grid.
  - The sign-off takes twelve bench runs at most, so the page 2 cases run at
    the end of six of the twelve runs of release 1.4 rather than in runs of
    their own. The mutant draw held one mutant of the page 2 logic (caught);
    mutants made by hand in scratch copies (no reset, saturation at 254,
    candidate 7 allocating, type 0 counted, enables a cycle late) were caught,
    and a count at edge U+2 instead of U+1 cannot be seen at the ports.
  - The spine's spares are 3.3% of its cells, above the 3% usually planned,
    and the bank's clusters sit under global-route use of up to 97.5% of the
    capacity that the router's adjustment leaves (run record 25).
  - The ASAP7 tie cells carry markers of two rules that the sign-off does not
    judge (LIG.LISD.S.7 and V0.S.1) in their own layouts, so every cluster
    has them.
  - No sign-off configuration exists for an ECO of the bank.
  - A claim at a loop's start remains possible while the history of T5 or T6
    fills (one of 240 workload seeds from 61 to 300, run record 16).
  - A one-request loop with repairs inside it (24 older updates outstanding,
    800 cycles of one request, type 1 updates at least 12 cycles apart, 14 to
    18 repairs a run) accepts 0.711 to 0.804 updates per cycle over seeds 1 to
    10 (mean 0.770) with the held clean rows, so seed 8 falls under 0.75 (run
    record 21). The testbench's loop run turns repairs off and no plusarg
    turns them on, so it was measured with a scratch copy; the testbench's
    own loop run gives 0.816 to 0.830. Ten seeds of one loop do not bound
    the rate, which depends on the tables that the loop's allocations reach
    and on how often its history changes, not on the repair count alone.
    Other loops of this kind fall lower: of 159 with 14 to 18 repairs, drawn
    by a loop generator outside this testbench, 35 (about one in five) fell
    under 0.75 and the lowest accepted 0.650 (mean 0.780).
  - The bank sends one RMW read a cycle, so an aging sweep under traffic is
    long.
  - The mutant survivors: in the bank a reset term hidden by the reset sweep,
    an enable stuck at 1 whose extra reads nothing takes, and compactor loads
    outside test mode; at the top a clear term that no port can see, an
    inverted age bit, and a miss count whose inverted bit still reaches 7 at
    the eighth miss (run records 16, 19 and 21).
  - The testbench does not see a macro that holds its clean rows while the
    queue head does not need it, nor a drain-row bit stuck at the value that
    the buffer run's rows give it.
  - The SRAM models have typical views only, so every SRAM-based figure is an
    estimate.
  - The floorplan check counts SLVT at detailed placement; the final
    netlists are counted by `make check-slvt` from release 1.6 on.
  - The outline and macro-side measurements count track blocking
    approximately, and the global route's use counts a macro's blockage as
    use over the macro on M2 to M4.
  - The sign-off samples DRC windows; the union of the draws covers 308 of
    the top's 540 windows and 80 of the bank's 126 (release 1.4), not the
    whole die.

## Release 1.6

Release 1.6 is commit 3710782 with its records, built and checked by run 33
(`runs/32_release.rst`, which also holds run 32, the grade's record run). It
adds a 1 GHz speed grade of release 1.5's function on the same outlines,
macros, partitions and pin sides, signed off as tobago_bank_1ghz and
tobago_bpu_1ghz. The grade is release 1.4's RTL with status page 2 applied as
ordinary logic, synthesized and placed against 1,000 ps, with clock trees of
SLVT buffers and no SLVT cell in placement (specification, section 14; run
records 30 and 31). The 850 MHz release stays as release 1.5 built it and
keeps signing off. `make signoff` builds and signs off all five
configurations, and `make signoff-grade` the grade alone. The grade's
hand-off views go to `build/handoff_1ghz/` (integration notes, section 13).
Excerpts of the sign-off's logs and of the own checks are in
`runs/signoff/*_run33.txt`, and the grade's levels are pictured in
`runs/31_grade_bank.png` and `runs/31_grade_top.png`.

## Release 1.5

Release 1.5 is commit f00ea01 with its records, built and checked by run 30
(`runs/29_release.rst`, which also holds run 29, the record run). It adds status
page 2, two counts of the updates with misprediction (specification, section
8.5), as a metal-only ECO on the base layers of release 1.4. A checkout
rebuilds release 1.4's base of both levels exactly, `make check-base` holds it
to the digests of run 27's build, and `make eco` applies `eco/status_page_2.patch`
(RTL, model, testbench and reset bench) to a copy of the sources and wires the
change onto 123 spares of the spine's south end. The ECO changes the masks M1
to M5 and V1 to V4 and keeps every other layer of release 1.4 (run record 28).
It hands off the ECO's top views and release 1.4's bank views, with the
masks named in the manifest (`doc/integration.rst`, sections 11 and 12.3).
The bank, the base top and the ECO's top are signed off. Excerpts of the
sign-off's logs and of the own checks are in `runs/signoff/*_run30.txt`, and
the spine's south end after the ECO is pictured in `runs/28_eco_south.png`.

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
| `eco/` | the ECO's patch of release 1.5 (RTL, model, testbench, reset bench) and the digests of release 1.4's base |
| `grade/` | the 1 GHz grade's build (`grade/grade.mk`), constraints (`grade/1ghz/constraints/`) and the flow files it changes (`grade/1ghz/flow/`) |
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
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of the bank and of the ECO's top, with a manifest, in `build/handoff/` |
| `make signoff` | both levels from a clean checkout, the base check, the ECO, the sign-off command on the bank, the base top and the ECO's top, the own checks on both tops, then the 1 GHz grade built beside them, its bank and top signed off and the own checks on its top (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` applies the release bars, in a run of its own) |
| `make grade`, `make signoff-grade`, `make handoff-grade` | the 1 GHz grade: both levels to GDS in `build/1ghz/`, then its sign-off (tobago_bank_1ghz, tobago_bpu_1ghz) and own checks alone, and its hand-off views in `build/handoff_1ghz/` |
| `make report-path-classes [CLASS_ROOT=DIR]`, `make report-path-classes-placed` | slack and failing endpoints by path class with the grade's constraints, routed (each level and flat, SS and FF, func, bist and shift) or placed with the clock tree stood in |
| `make check-slvt` | the SLVT share of each final netlist against 25%, and where the SLVT cells went |
| `make check-scan check-reset-x check-flat-timing check-bist-gate check-capture-gate` | the own checks on the routed netlists |
| `make report-clocks` | clock insertion and skew at the port registers, and the SLVT share |
| `make report-outline` | the top's global-route use per layer and along the spine with a map, pin room, row use and channel contents |
| `make report-halo` | each side of the bank's macros: pins, routes off the pins, global-route use near the edges and across the columns, rows, taps, grid and spacing |
| `make report-hold` | each level's hold buffers by class of path, and hold slack by class at global route and routed, with the loss between them |
| `make report-spares` | each level's spares by kind and cluster, every register's reach to a complete cluster, the ties, the final database against the floorplan, and the global-route use over each cluster |
| `make report-spare-clock` | each spare flop's clock arrival against its leaf, and the spares' power |
| `make eco [ECO_PATCH=CHANGE.patch] [ECO_LEVEL=top] [ECO_BASE=build]` | a metal-only ECO of a routed level on its spares (by default the patches in `eco/`), in `build/eco_top/`; `make eco-signoff` signs it off with `signoff/tobago_bpu_eco.toml` |
| `make check-base` | the rebuilt base of both levels against the digests of release 1.4 |
| `make check-eco-own`, `make report-spares-eco` | the own checks and the spare inventory on the ECO's top |
| `make check-own-faults check-floorplan-faults check-spare-faults check-eco-spare-faults check-base-fault` | each own check seen to fail on a planted bad input |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, `signoff run --only design,bench` on the ECO's configuration after
applying `eco/` to a copy of the sources, the bank's flow through global placement with an equivalence check of
that netlist against the RTL, `signoff run --early` on both levels, and the
floorplan and scan check of the placed bank and of the placed top (the top's
from release 1.2 on; `CI_TOP_LAYOUT=0` leaves it out). For the 1 GHz grade it
runs the lock and design checks of both configurations, places the grade's
bank and runs its early check and floorplan rules, and runs the grade top's
early check on its synthesized netlist. It leaves out the grade's bench,
coverage and mutants (the grade has no RTL patch of its own, so they are the
ECO's, which CI runs), the grade top's layout and every routed check.
