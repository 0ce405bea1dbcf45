# Trembler-HRD

Trembler-HRD is the hierarchical residual decoder of a broadcast contribution
gateway, hardened as one flat ASAP7 macro named `trembler_hrd`. Each pass
upsamples one plane of the lower echelon by two in each direction with a
separable four-tap filter, offsets every 2x2 block to the mean of its lower
sample, and adds residuals decoded by four entropy decoder lanes from a
canonical prefix-coded bitstream. It runs at 1.0 GHz on `core_clk` and
produces six samples per cycle, and its kernel, code table and pass geometry
load over a 16-bit register ring on the asynchronous 100 MHz `ring_clk`.

![Layout of run 029, cells coloured by unit](doc/images/layout.png)

*Layout of run 029 (flow commit `bf8bbc0`, RTL commit `754e30d`), drawn
from its `7_vt.odb`: the nine SRAM macros outlined, registers solid in
the colour of their unit, other logic pale in the colour of the registers
it connects to, clock buffers and gates black, signal pins red on the die
edge. Made by `make picture ODB=build/trembler_hrd/7_vt.odb`.*

## Release 1.3

Release 1.3 is the flow of commit `bf8bbc0` on the RTL of commit
`754e30d`, built by run 029 (`runs/029-clock-far-buffers.rst`): the clock
stage (`make eco-clock`), the threshold-voltage ECO (`7_vt`), the hand-off
views, the sign-off command with `--record` and the project's own scripts,
from a clean checkout on twelve threads. Its build folder held run 026's
stages up to the routed database (`6_final`), which `make` kept since none
of their inputs changed; run 026 built them from an empty build folder
(commit `a7e8268`), so run 029 is not itself a run from an empty build
folder. Release 1.3 differs from 1.2 in the clock stage, now on by default
(`CLOCK_ECO=1`): the registers at the far end of slow clock leaf nets get
a clock buffer of their own, and the block is routed again from its
global routes.

**The block is signed off:** the sign-off command ends in `SIGNOFF PASS trembler_hrd: 29 passed; not applicable: frozen, antenna, levels, faults, record` on run 029's `7_vt`, with nothing pending, and the project's own scripts pass. The views were released from run 029's build (`make release-views`) before its sign-off command ran, so `rebuilt` compares the committed views with the ones built in the same run. `signoff run --release` on the same build then gave `SIGNOFF PASS trembler_hrd: 30 passed; not applicable: frozen, antenna, levels, faults`, with `record` comparing the figures just written.

## Work after release 1.3

The flow at the head of `main` has changed since release 1.3, and release
1.4 is not made: run 031 (`runs/031-release-run.rst`, flow of commit
`b4a7d7d`), `make signoff` from an empty build folder on twelve threads,
ended in `SIGNOFF FAIL
trembler_hrd (not signed off): 27 passed; failed: rtl, rebuilt`.
`rebuilt` failed because the committed views are release 1.3's; `rtl`
failed its random item with 68 differences on write-data pins of
`u_line_ram_3` in cycle 0, while `equiv` (final against synthesized
netlist) and `gatesim` passed. Run alone, the same check also fails on
release 1.3's synthesized netlist and passes on this run's clock tree
database (`runs/031-release-run.rst`, section 5); its cause is not
found. `signoff run --release` on the same
build, after its views were released there, failed on `rtl` alone (29
passed). Of the project's scripts only the stall reach script failed,
on the lockup latches' clock gates; it now exempts the latches, which
hold no pipeline state, and passes on run 031's database at SS and FF.
Release 1.3 stays the signed-off release and builds from its own commit, `17a69f7`; the
views and `runs/signoff.csv` are still release 1.3's. The changes since,
measured in runs 030 and 031:

* After the clock tree, every scan chain is stitched again leaf by leaf,
  with a lockup latch (`scan_lockup_*`, an allowed latch) on each hop
  between branches that would still need hold repair at FF.
* Hold repair after the tree uses the kit's hold cells `HB1xp67` to
  `HB4xp67`, freed for it alone, at a 16 ps margin taken from the measured
  loss between the clock tree stage and routing.
* The clock stage after routing routes only the nets it touched
  (`flow/scripts/eco_route.tcl`), with the clock tree's non-default rules
  taken off: 13 min on twelve threads in run 031, against 2 h for the
  full reroute of release 1.3.
* The same stage gives long wires of failing setup paths a repeater at
  their middle (run 031: setup at SS from -48.8 ps to -39.0 ps before the
  threshold-voltage ECO, which then reached +4.6 ps), and the far loads of
  signal nets with slow edges a buffer of their own (run 031: a net at
  375 ps against the 320 ps limit).

| Figure | Release 1.3 (run 029) | Run 031 | Goal |
|---|---|---|---|
| Hold buffers and lockup latches | 11,330 and 0 | 2,547 and 1,122 (3,669) | 4,500 or fewer |
| Placed cells (sign-off command) | 102,489 | 94,750 | 96,000 or fewer |
| Setup at SS / hold at FF, sign-off command | +3.8 ps / +3.0 ps | +5.0 ps / +4.1 ps | no worse than release 1.3 |
| `core_clk` skew at SS, sign-off command | 152.9 ps | 156.2 ps | 100 ps or less: not met after three trials |
| Port skew `core_clk` at SS | 36.6 ps | 48.3 ps | 50 ps |
| Clock slew at TT | 43.5 ps, with a full reroute | 43.2 ps, touched nets only | 60 ps |
| Power on `workload` at TT | 64.6 mW | 64.4 mW | reported |
| `make signoff` from an empty build folder, twelve threads | about 7 h (not run) | 4 h 7 min of stage time with the scripts; 5 h 9 min of wall time with a stopped first pass of the ECO stages | 6 h |

## Targets and results

Every figure is run 029's, from the sign-off command on `7_vt` or from
the project's scripts in the same run, unless the row names another run.

| Target | Limit | Measured (run 029) | Status |
|---|---|---|---|
| Setup at SS, `func`, 1.0 ns | slack >= 0 | +3.8 ps (run 027: +3.0 ps; run 026: -3.1 ps on 2 endpoints) | met |
| Setup at TT and FF, `func` | slack >= 0 | +94.6 ps, +142.2 ps | met |
| Setup in `shift`, 10 ns | slack >= 0 | +829.4 ps (SS) | met |
| Hold, both modes | slack >= 0 | +8.0 ps at SS, +4.5 ps at TT, +3.0 ps at FF | met |
| Port skew, `core_clk` | 50 ps from the mean | 36.6 ps at SS, 28.5 at TT, 22.0 at FF | met |
| Clock slew at TT | 60 ps | 43.5 ps, no register clock pin over (run 027: 78.9 ps on 6 of 10,649) | met |
| Signal slew, capacitance, fanout | Liberty | worst slew 312.7 ps at FF against 320 ps; capacitance 19.5 of 23.0 fF | met |
| Routing | no violation | 0 router violations, 660,344 um of wire | met |
| DRC, LVS | no class beyond a stock block's | both pass; DRC on 100 of 496 windows, LVS by tracing (the kit has no LVS deck) | met |
| Static IR drop per rail | 3% or less | 1.63% on VSS (11.4 mV), 1.26% on VDD | met |
| Power on the `workload` run | reported | 64.6 mW at TT, SRAMs 37.7 mW | reported |
| SLVT share | 32% or less | 8.2% of 102,489 cells | met |
| Outline | about 2:1 | die 304.290 x 153.360 um (46,666 um2) | met |
| Placed cells | about 51,000 (estimate) | 102,489 with `LANES` 4; 85,012 after synthesis | above the estimate |
| Samples per kcycle / coded per lane per kcycle | 5,940 / 990 | 5,996 / 995 | met |
| Latency / pass gap | 12 / 2,000 cycles | 12 / 344 | met |
| Mutants caught, all / control | 85% / 70% | 100% / 95% | met |
| Lines / branches covered | 90% / 90% | 99.0% / 99.1% | met |
| Models against flat timing | 10 ps | worst 0.76 ps at SS, 0.75 ps at FF | met |

Clock insertion (`make check-clock-tree`, run 029): `core_clk` 411.8 to 564.6 ps at SS (mean 455.7 ps) and 251.5 to 330.7 ps at FF (mean 278.2 ps); `ring_clk` 341.1 to 411.4 ps at SS and 195.0 to 236.9 ps at FF; 11,330 hold buffers, 1,170 clock delay buffers.

`LANES` is 4, the nearest value to the planned cell count, since one lane
costs about 7,300 cells and four already exceed it (run 001). A pass whose
groups are all coded therefore runs at four samples per cycle.

## What is closed and what is open

Closed: the specification, interface and review documents (review R17
closed on run 007's region densities); the bit-exact reference model and
its twelve bench cases; the full RTL at `LANES` 4, frozen; the
self-checking bench with its four figures and per-class latency; mutants
and coverage in CI; constraints for both modes; the locked limits with the
die-area goal, and a floorplan that takes the frozen outline as fixed
figures, held by the floorplan check in CI; the flow from a clean checkout
to GDS with the clock stage, the threshold-voltage ECO, scan on eight
chains, both clock trees, routing with no violation, fill and the GDS;
every sign-off check, `SIGNOFF PASS` on run 029 with nothing pending
(clock slew at TT closed by the clock stage, after four attempts that
did not close it: runs 011, 015, 019 and 028); the hand-off views
(`make views`: abstract, models at SS and FF, netlists, SPEF, one SDC a
mode), released from run 029; the integration notes, with run 029's
figures; the layout picture (run 029).

Open:

* Run 029 is not a run from an empty build folder: it reused run 026's
  routed stages up to `6_final`, whose inputs had not changed, and ran
  the clock stage, the ECO, the views and the sign-off on them. No
  complete run from an empty build folder has been made at commit
  `bf8bbc0`; one takes about 7 h on twelve threads (run 026's 4 h 52 min
  and the clock stage's 2 h). The head's flow took 3 h 47 min of stage
  time to the sign-off verdict from an empty build folder, 4 h 7 min with
  the scripts (run 031).
* The measured results (`doc/results.rst`: latency per beat class on the
  final netlist, throughput, stalls) are run 026's; the final netlist of
  run 029 differs from it by four clock buffers, a full route and other
  threshold-voltage swaps, and the latency run was not repeated on it.
* Release 1.4 is not made. Run 031, the head's flow from an empty build
  folder, failed the sign-off command's `rtl` check (random item, 68
  differences on `u_line_ram_3` write-data pins in cycle 0) with every
  other check but `rebuilt` passing. Run alone, the check fails alike
  on this run's `1_synth`, `3_place`, `6_final` and both `7_vt`, and on
  release 1.3's own `1_synth`, but passes on this run's `4_cts` and on
  release 1.3's `7_vt`, though `equiv` proves the final netlists equal to
  the synthesized ones: the random item's verdict changes between
  netlists of one function. Whether the check or the design is at fault
  is not settled, and no pending row is written for it.
* `core_clk` skew at SS stays over the 100 ps goal (156.2 ps by the
  sign-off command, 134.0 ps over register and SRAM clock pins in run
  031). Without its useful-skew steps the tree spreads 78 ps, and the
  lanes' setup paths take up to four steps of about 27 ps. Three trials
  that limited the steps (runs 030 and 031) each left setup at SS worse
  at the clock tree stage or at global routing, and were not kept.
* Clock delay buffers are unchanged at 1,170 (735 from balancing, 435
  from useful skew); a balance by measured arrival was not tried.
* `make test-reroute` has not completed through its script; the
  incremental route it tests ran in run 031's clock stage (twice, 13 min
  each, no violation).
* Port skew on `core_clk` reads 48.3 ps at SS against 50 ps in run 031.
* The flow's clock tree and global route stages read the SDC before any
  parasitics, so the register that their port budgets count from is
  chosen on pin loads; in run 023 that choice differed from the sign-off
  command's by about 25 ps of clock arrival. The ECO stage and the check
  scripts read the SDC after extraction; the flow's stages were left as
  they are.
* Hold at FF is met by 3.0 ps only, below the 4 to 6 ps by which flat
  timing of a chip has read hold inside a block worse on this kit. Setup
  at SS is met by 3.8 ps.
* One control mutant survives and is argued to change no cycle (Testbench
  cases, section 4). The cell count is above the plan's estimate.

The block is flat, so there is no flat-timing script across levels.

**RTL freeze.** The RTL is frozen at commit `754e30d`, on which run 006
routed and first ran the sign-off command. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with its
Python module, Tcl 8.6 and Python 3. Only `SIGNOFF PASS` from `signoff` means
signed off.

## Use

The test command, which CI runs first:

    make test

It runs `signoff` on the lock, the design description, the twelve bench
runs, the mutants and the coverage. `make four-state` runs the four-state
reset simulation, `make place` runs the flow to detailed placement in
`build/trembler_hrd`, `make ci-place` stops after global placement with the
flow's own checks, and `make early` adds the early sign-off run. `make cts`,
`make route` and `make final` continue to GDS, `make eco-clock` is the
clock stage on the routed block (on by default, `CLOCK_ECO=1`): the
registers at the far end of slow clock leaf nets get a clock buffer of
their own, long wires of failing setup paths a repeater at their middle,
and the far loads of signal nets with slow edges a buffer of their own,
and only the nets it touched are routed, with every other wire kept
(`flow/scripts/eco_route.tcl`). `make eco-vt` swaps cells for their twins of
another threshold voltage on the clock stage's database, on data paths,
clock branches and the drivers of slow nets, with every wire kept (runs
017, 018 and 024 to 029), `make views` writes the hand-off views, `make
check-scripts` runs the project's own sign-off scripts, and `make signoff`
does all of it, with `make eco-clock` and `make eco-vt` as its ECO stages,
and the complete sign-off run. Stage times on twelve threads from an empty
build folder (run 031): 3 min for synthesis, 1 for the floorplan, 9 for
placement, 26 for the clock tree, 20 for global routing, 1 h 29 min for
detailed routing and 5 for the final report, then 24 for the clock
stage, 26 for the threshold-voltage ECO, 8 for the views and 14 for the
sign-off command, and 20 for the project's scripts. It ends with status 1 when
the sign-off command fails or a script does.
`make signoff SIGNOFF_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`, against which later runs are compared. `make views`
writes the hand-off views (GDS, abstract, timing models at SS and FF,
netlists, SPEF and one SDC a mode) from the database after the ECO, and
`make check-models` times the models against the flat block. `make picture`
draws the layout of the final database, `7_vt.odb` (another database with
`ODB=`), and
`make cases` regenerates the bench cases from the model. `make
check-clock-tree` also writes the hold buffers and lockup latches by class
(`scripts/hold_classes.tcl`), and `make test-hold-classes` shows that table
failing on a bad database. `make test-reroute` routes the routed database
again with nothing changed and expects no violation (about 20 min on six
threads for the same route by hand).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the project's SRAM models |
| `model/` | reference model and case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | flow settings by stage and the project's Tcl hooks |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | released abstract LEF and timing models, written by `make views` |
| `doc/` | specification, interface, design review, sign-off scripts, [hand-off views](doc/handoff_views.rst), [integration notes](doc/integration.rst), [measured results](doc/results.rst) |
| `runs/` | table of flow runs, their records, report excerpts and the recorded sign-off figures |
