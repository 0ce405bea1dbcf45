# Trembler-HRD

Trembler-HRD is the hierarchical residual decoder of a broadcast contribution
gateway, hardened as one flat ASAP7 macro named `trembler_hrd`. Each pass
upsamples one plane of the lower echelon by two in each direction with a
separable four-tap filter, offsets every 2x2 block to the mean of its lower
sample, and adds residuals decoded by four entropy decoder lanes from a
canonical prefix-coded bitstream. It runs at 1.0 GHz on `core_clk` and
produces six samples per cycle, and its kernel, code table and pass geometry
load over a 16-bit register ring on the asynchronous 100 MHz `ring_clk`.

![Layout of run 018, cells coloured by unit](doc/images/layout.png)

*Layout of run 018 (flow commit `53b56f4`, RTL commit `754e30d`), drawn
from its `7_vt.odb`: the nine SRAM macros outlined, registers solid in
the colour of their unit, other logic pale in the colour of the registers
it connects to, clock buffers and gates black, signal pins red on the die
edge. Made by `make picture ODB=build/trembler_hrd/7_vt.odb`.*

## Targets and results

The block is **not signed off**, and release 1.0 has not been made. Three
runs give the figures below; each figure names its run.

* Run 015 (`runs/015-split-clock-nets.rst`), the latest complete sign-off:
  the flow of commit `8727ce3` on the RTL of commit `754e30d`, from an
  empty build folder, signed off on its routed database `6_final`
  (`make signoff FINAL_STEM=6_final`). It ends in `SIGNOFF FAIL`, failed
  only by `rebuilt` (its views have since been released), with setup,
  hold, port skew and clock slew open. The second table is from it.
* Runs 018 and 021 (`runs/018-vt-swaps-applied.rst`,
  `runs/021-vt-swaps-registers.rst`): the threshold-voltage ECO on run
  015's routed wires, judged by the sign-off command's slack check (run 018
  also by clocks, electrical, routing, DRC and equivalence, which pass).
  Run 021 takes setup at SS to -0.05 ps on one endpoint with hold met.
* Run 019 (`runs/019-release-run.rst`): `make signoff` from a clean
  checkout of commit `a1e2ae2` (the clone brought to `d412482` before its
  ECO stage, which only that commit changed), whose clock tree holds port
  registers out of the useful-skew step and splits slow clock nets
  finer. Its routed database, judged by the sign-off command's slack and
  clock checks, passes port skew at every corner for the first time and
  brings clock slew to 68.9 ps on 3 pins, but misses setup by 59.4 ps and
  hold by 11.6 ps. Its full sign-off run, after the ECO stage and the
  views, had not ended when this README was written.

The open items, in `signoff/pending` with run 019's figures (the flow as
committed) and the best figure of any run:

| Open item | Limit | Run 015 (no ECO) | Run 021 (Vt ECO on run 015) | Run 019 (routed, no ECO) |
|---|---|---|---|---|
| Setup at SS, `func` | slack >= 0 | -17.7 ps, 31 endpoints, -0.18 ns | -0.05 ps, 1 endpoint | -59.4 ps, 66 endpoints, -0.65 ns |
| Hold, worst corner | slack >= 0 | -0.2 ps at FF, 1 endpoint | +1.0 ps at FF, met | -11.6 ps at FF, 4 endpoints |
| Port skew, `core_clk` at SS | 50 ps | 131.1 ps, 95 of 659 | 131.1 ps (run 018) | 31.0 ps, met at every corner |
| Clock slew at TT | 60 ps | 95.8 ps, 35 pins | 95.8 ps (run 018) | 68.9 ps, 3 pins |
| Routing and DRC | no violation | pass | pass (run 018) | 0 router violations; DRC not yet judged |

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, `func`, 1.0 ns | slack >= 0 | -17.7 ps, 31 of 22,716 endpoints, TNS -0.18 ns; run 021: -0.05 ps on 1; run 019: -59.4 ps on 66 | open |
| Setup at TT and FF, `func` | slack >= 0 | +131.8 ps, +179.7 ps | met |
| Setup in `shift`, 10 ns | slack >= 0 | +822.5 ps (SS) | met |
| Hold at SS, TT, FF, both modes | slack >= 0 | +12.9, +10.6 ps; -0.2 ps at FF on one endpoint (`ring_rst_n` to `ring_reset_q`); runs 018 and 021: +12.9, +10.6, +1.0 ps; run 019: -8.4, -10.8, -11.6 ps | open |
| Routing on M2 to M7, power on M8 and M9 | no violation | 0 router violations, 651.5 mm of wire, 1,057,351 vias | met |
| DRC, LVS | no class beyond a stock block's | both pass; DRC on the 100 of 496 windows the command drew, LVS by tracing metal to pins (the kit has no LVS deck) | met |
| Antenna | no violation | 0 in the flow's check; the sign-off command has no ASAP7 antenna rules (N/A) | met in the flow |
| Static IR drop per rail | 3% or less | 1.42% (9.9 mV) | met |
| Power on the `workload` run | reported | 63.5 mW at TT, of which SRAMs 37.7 mW, clock 9.1 mW | reported |
| Signal slew, capacitance, fanout | Liberty | electrical 13 of 13 items pass | met |
| Clock slew at TT | 60 ps | 95.8 ps on 35 of 10,649 register clock pins; run 019: 68.9 ps on 3 | open |
| Port skew, `core_clk` | 50 ps from the port registers' mean | 131.1 ps at SS on 95 of 659; run 019: 31.0 ps at SS, 24.6 at TT, 20.7 at FF | met in run 019 |
| SLVT share | 32% of cells or less | 4.5% of 101,979 cells | met |
| Starting utilization | 52% | 52.5% at the floorplan, with taps | met |
| Outline | about 2:1, east-west | die 304.290 x 153.360 um (46,666 um2), core 300.186 x 149.040 um | met |
| Placed cells | about 51,000 (estimate) | 101,979 with `LANES` 4; 85,012 after synthesis | above the estimate |
| Samples per kcycle (`workload`) | 5,940 or more | 5,996 | met |
| Coded residuals per lane per kcycle (`dense`) | 990 or more | 995 | met |
| Latency, every beat of whole passes (`latency`) | 12 cycles or less | 12 | met |
| Gap between passes (`passes`) | 2,000 cycles or less | 344 | met |
| Mutants caught, all / control | 85% / 70% | 100% / 95% | met |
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
violation, fill and the GDS; the complete sign-off run of run 015 in `func`
and `shift` at SS, TT and FF, with 26 checks passing, the rtl check among
them; hold at every corner on run 015's database, met by the
threshold-voltage ECO (runs 018 and 021),
whose database passes routing, DRC, equivalence and the electrical check;
the project's own scripts on run 015's final database; the hand-off views
(`make views`, abstract, models at SS and FF, netlists, SPEF, one SDC a
mode), released from run 015 (the committed views are run 015's, so a
sign-off run on another database fails `rebuilt` until its views are
released), with the model check (`make check-models`)
passing on it; the integration notes and the measured results on runs 015
and 018; the layout picture (run 018); port skew at every corner (run 019).

Open, each a row of `signoff/pending`: setup at SS in `func`, hold, and
clock slew (tables above). Port skew passes on run 019's routed database.
The block is **not signed off**, and release 1.0 has not been made.

Also open:

* The ECO stage. `make signoff` now runs `make eco-vt`, which swaps
  threshold voltages on the routed wires with nothing rerouted (runs 017,
  018). `make eco` still runs the two rerouting rounds (`eco1`, then `eco`),
  each a repair on the extracted database and a full reroute of about
  2 h 15 min; this router routes every net again from its guides whatever
  wires it keeps (run 014), and each round's setup repair did not survive
  its reroute (runs 011, 012). The threshold-voltage ECO neither moves
  port registers nor buffers slow clock pins, which `make eco` does.
* The setup miss of run 019. Holding the port registers out of the
  useful-skew step closed port skew but left the enable of
  `u_base_unpack`'s clock gate clones, driven from `s_base_tvalid`, 59.4 ps
  short; run 015 met it with 70 ps of delay on the gates. One 25 ps step
  for port registers (run 020) read 12 ps better after the tree and was
  not routed. The ECO stage cannot reach a clock gate's enable.
* The clock tree has 11,086 hold buffers and core_clk skew of 178.9 ps at
  SS on run 015 (`make check-clock-tree`).
* `make signoff` from a clean checkout with the ECO and the views (run 019)
  ran to its ECO stage and views within the time it had; its full sign-off
  run and its own scripts had not ended, so `runs/signoff.csv` is run 015's.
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
`make eco-vt` as its ECO stage, and the complete sign-off run. From a clean checkout on eight threads, `make signoff`
took 3 hours 20 minutes in run 006: 2 hours 50 minutes to GDS, 1 hour
45 minutes of it in detailed routing (35 GB), 21 minutes for the sign-off
command and 8 for the scripts. It ends with status 1 when the sign-off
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
