# Trembler-HRD

Trembler-HRD is the hierarchical residual decoder of a broadcast contribution
gateway, hardened as one flat ASAP7 macro named `trembler_hrd`. Each pass
upsamples one plane of the lower echelon by two in each direction with a
separable four-tap filter, offsets every 2x2 block to the mean of its lower
sample, and adds residuals decoded by four entropy decoder lanes from a
canonical prefix-coded bitstream. It runs at 1.0 GHz on `core_clk` and
produces six samples per cycle, and its kernel, code table and pass geometry
load over a 16-bit register ring on the asynchronous 100 MHz `ring_clk`.

![Layout of run 023, cells coloured by unit](doc/images/layout.png)

*Layout of run 023 (flow commit `03e6d25`, RTL commit `754e30d`), drawn
from its `7_vt.odb`: the nine SRAM macros outlined, registers solid in
the colour of their unit, other logic pale in the colour of the registers
it connects to, clock buffers and gates black, signal pins red on the die
edge. Made by `make picture ODB=build/trembler_hrd/7_vt.odb`.*

## Release 1.0

Release 1.0 is the flow of commit `03e6d25` on the RTL of commit
`754e30d`, built by run 023 (`runs/023-release-run.rst`): one
`make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` from a
clean checkout with an empty build folder, through the threshold-voltage
ECO (`7_vt`), the hand-off views, the sign-off command and the project's
own scripts. The committed abstract and models (`views/`) are that run's,
and `runs/signoff.csv` holds its figures.

The block is **not signed off**: the sign-off command ends in
`SIGNOFF FAIL`, failed by `electrical` (3 pins 5 ps over the slew limit)
and by `rebuilt` (the committed models were still run 015's; released from
run 023's views, `rebuilt` then passed on the same build), with `slack`
and `clocks` open. 25 checks pass, and so do all of the project's scripts.
`signoff run --release` was therefore not run.

## Targets and results

Every figure is run 023's, from the sign-off command on `7_vt` or from
the project's scripts in the same make, unless the row names another run.

| Target | Limit | Measured (run 023) | Status |
|---|---|---|---|
| Setup at SS, `func`, 1.0 ns | slack >= 0 | -18.7 ps on 6 of 22,716 endpoints, TNS -0.064 ns, all on enables of clock gates fed from the west-edge ports; before the ECO -56.7 ps on 176; best of any run -0.05 ps (run 021, with port skew failing) | open |
| Setup at TT and FF, `func` | slack >= 0 | +81.2 ps, +133.8 ps | met |
| Setup in `shift`, 10 ns | slack >= 0 | +828.3 ps (SS) | met |
| Hold, both modes | slack >= 0 | +11.5 ps at SS, +0.3 ps at TT, -6.2 ps at FF on 3 scan paths; best met at every corner (runs 018 and 021) | open |
| Port skew, `core_clk` | 50 ps from the mean | 42.2 ps at SS, 32.2 at TT, 24.5 at FF, no register over | met |
| Clock slew at TT | 60 ps | 78.9 ps on 6 of 10,649 register clock pins; run 019 68.9 ps on 3 | open |
| Signal slew, capacitance, fanout | Liberty | slew at SS 325.2 ps against 320 ps on 3 pins of one port buffer's net; capacitance and fanout pass, and slew at TT and FF | open |
| Routing on M2 to M7, power on M8 and M9 | no violation | 0 router violations, 660,412 um of wire, 1,060,568 vias | met |
| DRC, LVS | no class beyond a stock block's | both pass; DRC on the 100 of 496 windows the command drew, LVS by tracing metal to pins (the kit has no LVS deck) | met |
| Antenna | no violation | 0 in the flow's check; the sign-off command has no ASAP7 antenna rules (N/A) | met in the flow |
| Static IR drop per rail | 3% or less | 1.62% on VSS (11.4 mV), 1.24% on VDD | met |
| Power on the `workload` run | reported | 64.6 mW at TT, of which SRAMs 37.7 mW, clock 9.9 mW | reported |
| SLVT share | 32% of cells or less | 8.0% of 102,485 cells (`make check-vt-share`) | met |
| Starting utilization | 52% | 52.5% at the floorplan, with taps | met |
| Outline | about 2:1, east-west | die 304.290 x 153.360 um (46,666 um2), core 300.186 x 149.040 um | met |
| Placed cells | about 51,000 (estimate) | 102,485 with `LANES` 4; 85,012 after synthesis | above the estimate |
| Samples per kcycle (`workload`) | 5,940 or more | 5,996 | met |
| Coded residuals per lane per kcycle (`dense`) | 990 or more | 995 | met |
| Latency, every beat of whole passes (`latency`) | 12 cycles or less | 12 | met |
| Gap between passes (`passes`) | 2,000 cycles or less | 344 | met |
| Mutants caught, all / control | 85% / 70% | 100% / 95% | met |
| RTL lines / branches covered | 90% / 90% | 99.0% / 99.1% | met |
| Gate-level bench, synthesised and final netlists | passes | 24 of 24 runs | met |
| Models against flat timing (`make check-models`) | 10 ps | worst 0.76 ps at SS, 0.75 ps at FF | met |

Clock insertion (`make check-clock-tree`, run 023): `core_clk` 411.3 to
566.6 ps at SS (mean 455.0 ps) and 251.1 to 330.0 ps at FF; `ring_clk`
341.5 to 411.0 ps at SS and 195.0 to 236.2 ps at FF; 11,330 hold buffers.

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
to GDS with the threshold-voltage ECO, scan on eight chains, both clock
trees, routing with no violation, fill and the GDS; port skew at every
corner (runs 019 and 023); the complete sign-off run of run 023 in `func`
and `shift` at SS, TT and FF with 25 checks passing, the rtl check among
them, and all of the project's scripts passing on its final database; the
hand-off views (`make views`: abstract, models at SS and FF, netlists,
SPEF, one SDC a mode), released from run 023, with the model check
passing; the layout picture (run 023).

Open, each a row of `signoff/pending` with its cause and best figure:

* Setup at SS on the enables of clock gates fed from `s_base_*` and
  `s_bits_*` (-18.7 ps). The ports are on the west edge and the gates of
  `u_base_unpack` in the middle of the die; a gate's clock runs about
  140 ps ahead of the registers' mean that the 500 ps input budget counts
  from. Three attempts (delay on the gates, run 015; port registers held,
  run 019; one 25 ps step, run 023) did not close it, and the ECO stage
  cannot reach an enable. The next step is the RTL (no port straight into
  a clock gate's enable) or the gates' placement.
* Hold at FF on three scan paths (-6.2 ps), whose hold buffers are RVT
  already; the scan chains are stitched by location before the tree.
* Clock slew at TT on 6 pins (78.9 ps), which the placement estimate does
  not show.
* Signal slew at SS on one port buffer's 145 um net (325.2 ps against
  320 ps).

Also open:

* `make eco` still runs the two rerouting rounds (`eco1`, then `eco`), each
  a full reroute of about 2 h 15 min whose setup repair did not survive its
  reroute (runs 011, 012); `make signoff` takes `make eco-vt`, which swaps
  threshold voltages with every wire kept and neither buffers nor moves.
* The documents `doc/integration.rst`, `doc/results.rst` and
  `doc/handoff_views.rst` still give run 015's and run 018's figures; run
  023 repeated the same bench, gate-level, stall-reach and model checks
  with the outcomes in the table above.
* One control mutant survives and is argued to change no cycle (Testbench
  cases, section 4). The cell count is above the plan's estimate.

The block is flat, so there is no flat-timing script across levels.

**RTL freeze.** The RTL is frozen at commit `754e30d`, on which run 006
routed and signed off. A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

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
`make route` and `make final` continue to GDS, `make eco` repairs the
routed database in two rounds (`make eco1` runs the first alone), `make eco-vt`
swaps threshold voltages on the routed database with every wire kept (runs
017 and 018), `make views` writes the hand-off views, `make check-scripts` runs the
project's own sign-off scripts, and `make signoff` does all of it, with
`make eco-vt` as its ECO stage, and the complete sign-off run. From a clean
checkout on twelve threads, `make signoff` took about 4 h 55 min of work in
run 023: 15 min to placement, 50 min for the clock tree, 49 min for global
routing, 1 h 57 min for detailed routing (38.2 GB), about 30 min for the
final report and the ECO, 7 min for the views, 22 min for the sign-off
command and 11 for the scripts. On eight threads run 019's detailed route
took 2 h 34 min. It ends with status 1 when the sign-off
command fails or a script does.
`make signoff SIGNOFF_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`, against which later runs are compared. `make views`
writes the hand-off views (GDS, abstract, timing models at SS and FF,
netlists, SPEF and one SDC a mode) from the database after the ECO, and
`make check-models` times the models against the flat block. `make picture`
draws the layout of the final database, `7_vt.odb` (another database with
`ODB=`), and
`make cases` regenerates the bench cases from the model.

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
