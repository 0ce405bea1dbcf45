# Trembler-HRD

Trembler-HRD is the hierarchical residual decoder of a broadcast contribution
gateway, hardened as one flat ASAP7 macro named `trembler_hrd`. Each pass
upsamples one plane of the lower echelon by two in each direction with a
separable four-tap filter, offsets every 2x2 block to the mean of its lower
sample, and adds residuals decoded by four entropy decoder lanes from a
canonical prefix-coded bitstream. It runs at 1.0 GHz on `core_clk` and
produces six samples per cycle while at most 10.5 of every 16 residual
groups are coded, and its kernel, code table and pass geometry load over a
16-bit register ring on the asynchronous 100 MHz `ring_clk`.

![Layout of run 038, cells coloured by unit](doc/images/layout.png)

*Layout of run 038 (flow commit `8c410e1`, RTL commit `6adca9e`), drawn
from its `7_vt.odb`: the nine SRAM macros outlined, registers solid in
the colour of their unit, other logic pale in the colour of the registers
it connects to, clock buffers and gates black, signal pins red on the die
edge. Made by `make picture ODB=build/trembler_hrd/7_vt.odb`.*

## Status

**Release 1.3 (commit `17a69f7`) is the signed-off release, and the
last layout that finished sign-off.** It is the flow of commit
`bf8bbc0` on the RTL of commit `754e30d`, built by run 029
(`runs/029-clock-far-buffers.rst`): the clock stage (`make eco-clock`),
the threshold-voltage ECO (`7_vt`), the hand-off views, the sign-off
command with `--record` and the project's own scripts, on run 026's
routed stages up to `6_final`, which `make` kept since none of their
inputs had changed (run 026 built them from an empty build folder at
commit `a7e8268`). The sign-off command ends in `SIGNOFF PASS
trembler_hrd: 29 passed; not applicable: frozen, antenna, levels,
faults, record` on run 029's `7_vt`, with nothing pending, and the
project's own scripts pass. The views were released from run 029's build
(`make release-views`) before its sign-off command ran, so `rebuilt`
compares the committed views with the ones built in the same run.
`signoff run --release` on the same build then gave `SIGNOFF PASS
trembler_hrd: 30 passed; not applicable: frozen, antenna, levels,
faults`. The views in `views/` and the figures in `runs/signoff.csv` are
release 1.3's.

**Release 1.3's RTL has three defects** that the head's RTL mends (table
below): a run of escapes decodes at 772 coded residuals per lane per
kcycle against 990, an escape index whose code word does not fit its
length is taken as the escape, and both input readies are free for a
cycle when a core reset starts during an output stall.

**The head of `main` is not signed off.** Its RTL is that of commit
`6adca9e`. No layout of it has passed the sign-off command: the only one
to reach it, run 038's `7_vt` (`runs/038-mended-rtl-signoff.rst`),
fails port skew on `core_clk`, 64.2 ps at SS and 52.6 ps at TT against
50 ps, the row on `signoff/pending`; its `rtl` and `record` checks had
not ended. The flow now moves the port registers of `core_clk` that lie
beyond 30 ps of the mean before global routing (commit `f3711ba`), its
threshold-voltage ECO swaps the clock buffers above any that lie beyond
45 ps once routed, and its clock stage calls the router once per session
and goes on in a new session after DRT-1231 or leftover violations
(commit `add586f`). Run 040 (`runs/040-clock-route-sessions.rst`), that
flow from an empty build folder, routed the block with no violation, and
its clock stage's router stopped on DRT-1231 in the stage's session and
routed the block clean in a second one, so `make eco-clock` passes on
the block. Run 040's threshold-voltage ECO (1,677 swaps) then wrote
`7_vt`, on which the flow's report read setup at SS +3.6 ps and hold at
FF +3.6 ps, and port skew of `core_clk` 28.0 ps at SS and 45.5 ps at FF.
The views and the sign-off command have not run on it yet, so there is
no sign-off verdict for the head's RTL.

Runs 032 to 040 lay out the head's RTL; `runs/README.rst` lists every
run with its record.

## The head of `main`

### RTL

The RTL of commit `6adca9e` mends three defects of release 1.3's RTL
(`754e30d`) and removes one register that synthesis merged with another.
The table lists each change, the commit that made it, and the bench check
or sign-off check that fails before it and passes after it. Figures are the
bench's, run by `signoff run --only design,bench` on the RTL of the named
commit.

| Change | Commit | Check | Before | After |
|---|---|---|---|---|
| The escape is unreachable whenever its code word does not fit its length (`hrd_config`) | `59e17b0` | `malformed`: `COUNT1` 3 with `ESCAPE` 2, and every count 127 with `ESCAPE` 5 | zero residuals and `MALFORMED` | the model's residuals, no error |
| Each stall copy clears with its region's reset copy, not the pin register (top) | `59e17b0` | every run: both input readies low in the cycle after a refused output beat; `core_reset`: a one-cycle reset during a stall, with `s_bits` and then `s_base` waiting | both readies high two edges after the reset | low |
| The bitstream writer goes before lane reads, and a spare register keeps the `s_bits` port at one beat a cycle (`hrd_tile_router`) | `14932ab` | `dense`, every residual a 24-bit escape: `escape_run_coded_per_lane_kcycle` at least 990 | 772 | 992 |
| The prefetch ring holds four words, so a tile that starts past bit 96 finds its first two words at the tile change (`hrd_lane`) | `4469b4a`, `5e41bea` | `dense`, every tile starting at bit 97: `word_edge_coded_per_lane_kcycle` at least 990 | 988 (commit `5282de9`) | 993 |
| The pair queue reads its top pair from `sample_beat_q`, which held the same bits (`hrd_base_unpack`) | `c825c83` | sign-off command, `rtl` alone on the synthesized netlist | fails its random item (release 1.3's netlist) | passes |

Synthesis merged the pair queue's top pair with `sample_beat_q[119:100]`,
and the `rtl` check's random runs start the RTL's two copies from
different states, so the merged register matched only one of them and
the line buffer's write data differed in cycle 0. With one register in the
RTL the check passes on the synthesized netlist. A build with `LANES` 8
outside the bench, with every other tile of escapes, measured 5,996
samples per kcycle on the RTL of commit `5e41bea`.

Commit `6adca9e` changes only how the lane picks its fresh bits: a
register of its own, `read_word_q`, holds the ring place where the read
starts, and the two 32-bit chunks come from a 16:1 pick of the ring's
chunks by registers alone, in place of a 4:1 rotation of the ring by
`word_head_q` ahead of an 8:1 pick. Run 034 had found that rotation on the
worst lane path after the clock tree. The bench's figures are the same at
both commits (`make test` at `db2b07b`).

At two thirds of the groups coded the lanes, not the output, bound the
rate: the `dense` run measures 5,933 samples per kcycle and 988 coded
residuals per lane per kcycle there, below 5,940 and 990, because each
tile's presence tree takes a lane cycle of its own. Six samples per cycle
hold up to 10.5 of every 16 groups coded (specification, sections 1 and
7.4). A lane change that decoded the next tile's tree ahead measured 5,996
and 999, but its 681 um2 of cells raised the floorplan's starting
utilization to 54.1% against 52% within 1.5 points on the frozen die
(run 032), so it was taken out. The bench prints these figures without
holding them to a target.

### Flow

The flow has changed since release 1.3 as below, measured in runs 030
and 031 on release 1.3's RTL, and the last seven items in runs 035 to 039
on the head's.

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
* Synthesis leaves registers whose enable comes from an input port through
  logic alone off the clock gates, with their enable multiplexers
  (`flow/scripts/synth.tcl`; 626 registers in a trial on run 034's RTL; their wires are listed in
  `reports/synth_port_enables.txt` of each build). A gate's clock pin sees
  the edge some 200 ps before the leaves, while an input's delay counts
  from the port registers' leaf clock, so the `s_base` beat registers'
  gate enables were the worst setup paths of runs 029, 031 and 034.
* The useful-skew step after the tree counts, for a leaf, the port
  registers of the split leaves behind it, so that a port register takes
  one step at most (commit `4a324fd`; run 037: port skew after the tree
  53.4 ps at SS by the stage's report, against run 035's 108.4 ps).
* The repair on the global routes works on the worst 20% of the
  endpoints that fail setup (commit `5444b03`, `HRD_GRT_TNS_END_PERCENT`
  in `flow/route.mk`; run 037, which also carries the clock tree of
  `4a324fd`: -32.6 ps at SS after the stage, against run 035's -66.4 ps
  with all endpoints, so the two changes' shares are not separated).
* The clock stage removes each buffer of hold repair whose setup slack at
  SS is below 5 ps and whose hold slack at FF, less its own delay, stays
  at 15 ps or more (commit `543117b`). On run 036's routed block it chose
  one of 3,197.
* The clock stage moves a hold buffer that the rule above keeps, on a
  path below 5 ps of setup at SS, to the registers that need its delay
  (commit `8c410e1`): each endpoint whose hold through the buffer, less
  its delay, would fall below 15 ps at FF or at SS (at most eight, each a
  register input) takes a hold cell `HB1xp67` to `HB4xp67` of its own, and
  the buffer goes only if every such endpoint then keeps 5 ps of setup
  and 15 ps of hold by the stage's session. A trial on run 036's
  `6_final` moved one of eight buffers tried (`hold28093`, setup -35.0
  ps through it) to five `HB1xp67`; the buffer on `s_base_tvalid`'s net
  stayed, since its two registers lack the setup for a hold cell.
* Before global routing, each port register of `core_clk` more than
  30 ps from the mean clock arrival at SS or FF, on placement estimates,
  moves its clock pin to the leaf net of its own clock gate (or of the
  ungated tree of its clock port) within 30 um, or to a net up its own
  clock chain, whichever timing brings nearest the mean; an early one
  with no such net takes a delay buffer (commit `f3711ba`,
  `flow/scripts/port_skew.tcl`, `HRD_PORT_SKEW_GUARD` and
  `HRD_PORT_SKEW_REACH` in `flow/route.mk`). In run 039 it moved 11
  registers, the same 11 that run 038's sign-off command found over 50
  ps, and took port skew at SS from 53.4 ps to 22.6 ps on placement
  estimates. Every final report gives port skew (`6_port_skew.rpt`),
  and the threshold-voltage ECO swaps the clock buffers above a port
  register still beyond 45 ps once routed, toward the mean, under the
  slack rules of its clock-branch rounds. Before it walks a late
  register's chain, the worst paths into its leaf's data pins take faster
  twins until they have the room that the move needs, and a swap that
  takes hold at FF below its old slack or the hold margin goes back
  (commit `ec94844`). In the first pass of run 039's ECO it took port
  skew from 51.6 ps to 45.5 ps by the ECO's session, with setup at SS and
  hold at FF +3.6 ps.
* The clock stage's route calls the router once per session for the
  nets to route (commit `add586f`). Where the router stops on DRT-1231
  (a pin without an access point), or leaves violations, the nets that
  it names lose their wires and the database goes to a new session
  (`flow/scripts/eco_route_session.tcl`), up to four sessions in all
  (`ECO_ROUTE_SESSIONS`); the stage fails if none routes clean. `make
  test-route-sessions` shows the hand-over after leftover violations on
  the flow's gcd design (below). In run 040's clock stage the router
  stopped on DRT-1231 in the stage's session and a second session routed
  the block clean.

The new flow's figures of run 031, on release 1.3's RTL, are below.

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

Run 031 ended in `SIGNOFF FAIL` on the `rtl` check alone (and `rebuilt`,
since the committed views are release 1.3's). The check's random item
failed on the register that the head's RTL removes (section above).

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
| Samples per kcycle / coded per lane per kcycle, head's RTL | 5,940 / 990 | 5,996 / 996 (bench, `make test` at `db2b07b`; the same at `5e41bea`) | met |
| Coded per lane per kcycle, every residual an escape / every tile at bit 97, head's RTL | 990 | 992 / 993 (same bench run; release 1.3's RTL: 772 on escapes) | met |
| Samples per kcycle at two thirds of the groups coded, head's RTL | 5,940 | 5,933 (same bench run): each tile's presence tree takes a lane cycle, so four lanes keep six samples per cycle only up to 10.5 of 16 groups coded | missed |
| Latency / pass gap | 12 / 2,000 cycles | 12 / 344 | met |
| Mutants caught, all / control | 85% / 70% | 100% / 95%; head's RTL 96.7% / 95% (`make test` at `db2b07b`) | met |
| Lines / branches covered | 90% / 90% | 99.0% / 99.1%; head's RTL 98.9% / 99.0% (same run) | met |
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
figures; the layout picture (run 038).

Open:

* Run 029 is not a run from an empty build folder: it reused run 026's
  routed stages up to `6_final`, whose inputs had not changed, and ran
  the clock stage, the ECO, the views and the sign-off on them. No
  complete run from an empty build folder has been made at commit
  `bf8bbc0`; one takes about 7 h on twelve threads (run 026's 4 h 52 min
  and the clock stage's 2 h). Run 031's flow took 3 h 47 min of stage
  time to the sign-off verdict from an empty build folder, 4 h 7 min with
  the scripts, on release 1.3's RTL.
* The measured results (`doc/results.rst`: latency per beat class on the
  final netlist, throughput, stalls) are run 026's; the final netlist of
  run 029 differs from it by four clock buffers, a full route and other
  threshold-voltage swaps, and the latency run was not repeated on it.
* The head's RTL is not signed off, and no release is made from it
  (section Status). Port skew on `core_clk` stands on `signoff/pending`
  with run 038's figures until a layout with the port register move of
  commit `f3711ba` reaches the sign-off command. Release 1.3 (commit
  `17a69f7`, RTL `754e30d`) stays the signed-off release, with its views
  and `runs/signoff.csv`, and keeps the three defects.
* The head's RTL has no sign-off verdict yet. Run 040's `7_vt` exists
  (above), and the views and the sign-off command have not run on it.
  Port skew stays on `signoff/pending` until the command reads it. The
  hand-over after DRT-1231 has run once, on this block; `make
  test-route-sessions` covers only the hand-over after leftover
  violations.
* The port register move before global routing judges arrivals on
  placement estimates, which in run 039 read the branch wire above
  `clknet_leaf_34_core_clk_regs` some 40 ps faster than it routed (a 65
  um wire from `clkbuf_3_1_0_core_clk_regs` to a split buffer placed
  among its loads), so that leaf reached 56.8 ps at FF once routed and
  only the ECO's clock swaps brought it to 45.5 ps. A move on
  global-route parasitics, or a repeater on slow branch wires, was not
  tried. The comment in `flow/scripts/port_skew.tcl` gives a trial
  tree's figure for `core_reset_q` (44.5 ps), where run 039's tree read
  42.9 ps.
* Detailed routing of the head's RTL took 1 h 19 min on fourteen threads
  in run 039 (16.4 h of CPU time), 3 h 32 min in run 038 (45.2 h of CPU
  time) and 4 h 14 min on eleven in run 036, with about the same
  violations after each iteration, so its time follows the machine the
  run had; run 039's stages from an empty folder to the clock stage took
  about 4 h.
* The clock stage's rules for hold buffers (commits `543117b` and
  `8c410e1`) took one buffer each on run 038's routed block. The buffer
  on `s_base_tvalid`'s net stays where its registers
  (`u_base_unpack.state_q[1]` and `state_q[3]`) lack the setup for a hold
  cell, as in the trial on run 036's routed block.
* Release 1.3's RTL (`754e30d`) has the three defects that the head's RTL
  mends (section above): an escape word past its length taken as the
  escape, both input readies free for a cycle when a core reset starts
  during an output stall, and runs of escapes decoded at 772 coded
  residuals per lane per kcycle against 990.
* At two thirds of the groups coded the block gives 5,933 samples per
  kcycle against 5,940, since each tile's presence tree takes a lane cycle
  (section above). Six samples per cycle hold up to 10.5 of every 16 groups
  coded.
* After `s_bits` pauses and resumes, the router's writer fills the
  bitstream buffer at up to a word a cycle and takes bank cycles that the
  lanes would read in. A side build of commit `4469b4a`, whose lanes also
  have four prefetch words, measured 960 coded residuals per lane per kcycle over
  such a stretch with every group coded. The bitstream port is the bound
  there, so the 990 target does not apply, but the lanes lose more than
  the pause alone.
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

**RTL freeze.** The RTL was frozen at commit `754e30d` from run 006 to
release 1.3 and run 031. Commits `c825c83`, `59e17b0`, `14932ab`,
`5282de9`, `4469b4a`, `5e41bea` and `6adca9e` change it, each for a failing
test, check or report named in its message, and the RTL is frozen again at
`6adca9e`. A later RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit.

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
and the complete sign-off run. Stage times on fourteen threads from an
empty build folder, on the head's RTL (run 039): 6 min for synthesis, 2
for the floorplan, 14 for placement, 39 for the clock tree, 1 h 7 min for
global routing (30 min of it the port register move), 1 h 19 min for
detailed routing and 5 for the final report, then 28 for the clock stage
and 24 for the threshold-voltage ECO. Run 031, on release 1.3's RTL and
twelve threads, took 8 min for the views, 14 for the sign-off command
and 20 for the project's scripts. It ends with status 1 when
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
threads for the same route by hand). `make test-route-sessions`, which CI
runs last, lays out the flow's own gcd design for asap7 in
`build/trembler_hrd/tests/route_sessions` (about 5 min on two threads),
takes the wires off 40 of its nets and routes them with the clock
stage's route, its first session stopped after one router iteration: that
session must hand the nets on with violations (12 when it was written)
and the next one must route them clean; with `ECO_ROUTE_SESSIONS=1` it
fails. The hand-over after DRT-1231 is not in the test, which cannot make
the router stop so.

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
