# Trembler-HRD

Trembler-HRD is the hierarchical residual decoder of a broadcast contribution
gateway, hardened as one flat ASAP7 macro named `trembler_hrd`. Each pass
upsamples one plane of the lower echelon by two in each direction with a
separable four-tap filter, offsets every 2x2 block to the mean of its lower
sample, and adds residuals decoded by four entropy decoder lanes from a
canonical prefix-coded bitstream. It runs at 1.0 GHz on `core_clk` and
produces six samples per cycle, and its kernel, code table and pass geometry
load over a 16-bit register ring on the asynchronous 100 MHz `ring_clk`.

![Layout of run 006, cells coloured by unit](doc/images/layout.png)

*Layout of run 006 (flow commit `dada577`, RTL commit `754e30d`), drawn
from its `6_final.odb`: the nine SRAM macros outlined, registers solid in
the colour of their unit, other logic pale in the colour of the registers
it connects to, clock buffers and gates black, signal pins red on the die
edge. Made by `make picture ODB=.../6_final.odb`.*

## Targets and results

The second table below gives each target of the specification against
run 006, the last sign-off of a clean checkout. Every figure in it comes
from run 006: the flow of commit
`dada577` on the RTL of commit `754e30d`, from a clean checkout, and its
complete sign-off run at commit `418acfb`, which added only the pending
list (`runs/006-release-signoff.rst`). The block is **not
signed off**: the sign-off command ends in `SIGNOFF OPEN`, with the misses
listed in `signoff/pending`.

Runs 011 and 012 (`runs/011-eco-routed.rst`, `runs/012-eco-second-round.rst`)
are the two rounds of the ECO stage on run 006's routed database, each
judged by the sign-off command, but neither is a clean-checkout
`make signoff`. The first table gives their open items against run 006's.
Port buffers, signal slew, DRC, LVS, routing, IR drop, power, equivalence
and the gate-level bench pass in both. Run 012 ends in `SIGNOFF FAIL` on
one item, the random part of the rtl check (run 011 failed it too, besides
two stale pending rows, the views' order and its recorded figures). Its 48
(run 011) and 68 (run 012) differences all lie on SRAM write data in cycle 0 behind two RTL registers
that synthesis merged. The netlists were found equal before and after the
ECO, and the item is now a `tool:` row of the pending list, with the
check's proofs, equivalence and the gate-level bench standing in. The
released views are run 011's.

| Open item | Limit | Run 006 | Run 011 | Run 012 |
|---|---|---|---|---|
| Setup at SS, `func` | slack >= 0 | -67.6 ps, 440 endpoints, -11.94 ns | -81.5 ps, 354, -9.98 ns | -79.6 ps, 222, -4.49 ns |
| Hold, worst corner | slack >= 0 | -41.2 ps at SS (`scan_in[7]`) | -7.0 ps at FF, 4 endpoints | -23.6 ps at FF, 6; -6.8 ps at TT |
| Port skew, `core_clk` at SS | 50 ps | 62.5 ps | 52.6 ps, 4 of 659 | 52.1 ps, 2 of 659 |
| Clock slew at TT | 60 ps | 99.3 ps, 33 pins | 71.4 ps, 3 pins | 83.7 ps, 3 pins |
| Signal slew, port buffers | Liberty, buffered | 50 pins, 6 ports | met | met |

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, `func`, 1.0 ns | slack >= 0 | -67.6 ps, 440 endpoints, TNS -11.94 ns | open |
| Setup at TT and FF, `func` | slack >= 0 | +50.9 ps, +102.4 ps | met |
| Setup in `shift`, 10 ns | slack >= 0 | +798.8 ps (SS) | met |
| Hold at SS, TT, FF, both modes | slack >= 0 | -41.2, -28.4, -24.2 ps, one path from `scan_in[7]`; one more at FF, -9.6 ps | open |
| Routing on M2 to M7, power on M8 and M9 | no violation | 0 router violations, 651.6 mm of wire | met |
| DRC, LVS | no class beyond a stock block's | both pass; DRC on the 100 of 496 windows the command drew, LVS by tracing metal to pins (the kit has no LVS deck) | met |
| Antenna | no violation | 0 in the flow's check; the sign-off command has no ASAP7 antenna rules (N/A) | met in the flow |
| Static IR drop per rail | 3% or less | 1.63% (11.4 mV) | met |
| Power on the `workload` run | reported | 62.3 mW, of which SRAMs 37.7 mW, clock 7.9 mW | reported |
| Signal and clock slew, port skew | Liberty and the specification | signal slew over 0.32 ns on 50 pins at SS; clock slew 99.3 ps at TT on 33 pins; port skew 62.5 ps at SS | open |
| SLVT share | 32% of cells or less | 6.2% of 99,677 cells | met |
| Starting utilization | 52% | 52.5% at the floorplan, with taps | met |
| Outline | about 2:1, east-west | die 304.290 x 153.360 um (46,666 um2), core 300.186 x 149.040 um | met |
| Placed cells | about 51,000 (estimate) | 99,677 with `LANES` 4; 85,012 after synthesis | above the estimate |
| Samples per kcycle (`workload`) | 5,940 or more | 5,996 | met |
| Coded residuals per lane per kcycle (`dense`) | 990 or more | 995 | met |
| Latency, every beat of whole passes (`latency`) | 12 cycles or less | 12 | met |
| Gap between passes (`passes`) | 2,000 cycles or less | 344 | met |
| Mutants caught, all / control | 85% / 70% | 100% / 90% | met |
| RTL lines / branches covered | 90% / 90% | 99.0% / 99.1% | met |
| Gate-level bench, synthesised and final netlists | passes | 24 of 24 runs | met |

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
to GDS, with scan on eight chains, both clock trees, routing with no
violation, fill and the GDS; the complete sign-off run of run 006 in `func`
and `shift` at SS, TT and FF, with 25 checks passing; the project's own
scripts on the final database; the hand-off views (`make views`, abstract,
models at SS and FF, netlists, SPEF, one SDC a mode) with the model check
(`make check-models`) on runs 011 and 012; the integration notes and the measured
results; the layout picture.

Open, each a row of `signoff/pending` with its best figure: setup at SS in
`func`, hold, port skew and clock slew (table above), and the rtl check's
random item as a `tool:` row. The block is **not signed off**, and release
1.0 has not been made.

Also open:

* The clock tree. Balanced leaves and useful skew after the tree (runs
  009, 010) met setup after the tree (-3.0 ps), but on the global routes
  the leaves shift by +3 to +84 ps. Run 013, the same flow from a clean
  checkout of `dbd3ff6`, reached -57.5 ps and -2.53 ns at global route with
  no overflow, outside the routing gate of about 20 ps, and was not routed.
  Its worst path is launched through `clkbuf_leaf_6_core_clk_regs`, whose
  input wire makes it take 166.6 ps for 10.4 fF
  (`runs/013-clean-global-route.rst`).
* The ECO stage. `make eco` runs two rounds (`eco1`, then `eco`), each a
  repair on the extracted database and a full reroute. Kept wires did not
  route after placement changes (1.2 million violations with signal wires
  kept, DRT-0206 with clock wires kept, run 012). Each round repaired setup
  to about 0 ps with the changed nets at pin loads, and each full reroute
  brought it back to about -80 ps. Estimates from an incremental global
  route for the changed nets, a setup margin, and clock wires kept through
  the route are the next steps.
* `make signoff` from a clean checkout with the ECO and the views has not
  been run end to end.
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
routed database in two rounds (`make eco1` runs the first alone), `make views` writes the hand-off views, `make check-scripts` runs the
project's own sign-off scripts, and `make signoff` does all of it and the
complete sign-off run. From a clean checkout on eight threads, `make signoff`
took 3 hours 20 minutes in run 006: 2 hours 50 minutes to GDS, 1 hour
45 minutes of it in detailed routing (35 GB), 21 minutes for the sign-off
command and 8 for the scripts. It ends with status 1 when the sign-off
command fails or a script does.
`make signoff SIGNOFF_FLAGS=--record` writes the run's figures to
`runs/signoff.csv`, against which later runs are compared. `make views`
writes the hand-off views (GDS, abstract, timing models at SS and FF,
netlists, SPEF and one SDC a mode) from the database after the ECO, and
`make check-models` times the models against the flat block. `make picture`
draws the layout of `7_eco.odb` (another database with `ODB=`), and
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
