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

The second table below gives each target of the specification against
run 015, the latest complete sign-off: the flow of commit `8727ce3` on the
RTL of commit `754e30d`, from an empty build folder, routed and signed
off on its routed database `6_final` without an ECO stage
(`make signoff FINAL_STEM=6_final`, `runs/015-split-clock-nets.rst`), and
against run 018 where its threshold-voltage ECO changes a figure. Every
figure names its run. The block is **not signed off**: run 015 ends in
`SIGNOFF FAIL`, failed only by `rebuilt` (the committed views were then
run 011's; run 015's have since been released), with setup, hold, port
skew and clock slew open, and run 018 leaves setup, port skew and clock
slew open, listed in `signoff/pending`.

Run 018 (`runs/018-vt-swaps-applied.rst`) is `make eco-vt` on run 015's
database: 339 cells on the failing paths swapped for their faster or
slower threshold-voltage twins, with every wire kept, judged by the
sign-off command's slack, clock, electrical, routing, DRC and equivalence
checks only, which all pass but setup and the two clock items. The first
table gives the open items across runs.

| Open item | Limit | Run 012 (two ECO rounds) | Run 015 (no ECO) | Run 018 (Vt swaps) |
|---|---|---|---|---|
| Setup at SS, `func` | slack >= 0 | -79.6 ps, 222 endpoints, -4.49 ns | -17.7 ps, 31 endpoints, -0.18 ns | -3.8 ps, 2 endpoints, -0.004 ns |
| Hold, worst corner | slack >= 0 | -23.6 ps at FF, 6; -6.8 ps at TT | -0.2 ps at FF, 1 endpoint | +1.0 ps at FF, met |
| Port skew, `core_clk` at SS | 50 ps | 52.1 ps, 2 of 659 | 131.1 ps, 95 of 659 | 131.1 ps, 95 of 659 |
| Clock slew at TT | 60 ps | 83.7 ps, 3 pins | 95.8 ps, 35 pins | 95.8 ps, 35 pins |
| Routing and DRC | no violation | pass | pass | pass |

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, `func`, 1.0 ns | slack >= 0 | -17.7 ps, 31 of 22,716 endpoints, TNS -0.18 ns; run 018: -3.8 ps on 2, TNS -0.004 ns | open |
| Setup at TT and FF, `func` | slack >= 0 | +131.8 ps, +179.7 ps | met |
| Setup in `shift`, 10 ns | slack >= 0 | +822.5 ps (SS) | met |
| Hold at SS, TT, FF, both modes | slack >= 0 | +12.9, +10.6 ps; -0.2 ps at FF on one endpoint (`ring_rst_n` to `ring_reset_q`); run 018: +12.9, +10.6, +1.0 ps | met in run 018 |
| Routing on M2 to M7, power on M8 and M9 | no violation | 0 router violations, 651.5 mm of wire, 1,057,351 vias | met |
| DRC, LVS | no class beyond a stock block's | both pass; DRC on the 100 of 496 windows the command drew, LVS by tracing metal to pins (the kit has no LVS deck) | met |
| Antenna | no violation | 0 in the flow's check; the sign-off command has no ASAP7 antenna rules (N/A) | met in the flow |
| Static IR drop per rail | 3% or less | 1.42% (9.9 mV) | met |
| Power on the `workload` run | reported | 63.5 mW at TT, of which SRAMs 37.7 mW, clock 9.1 mW | reported |
| Signal slew, capacitance, fanout | Liberty | electrical 13 of 13 items pass | met |
| Clock slew at TT | 60 ps | 95.8 ps on 35 of 10,649 register clock pins (best: 71.4 ps on 3, run 011) | open |
| Port skew, `core_clk` | 50 ps from the port registers' mean | 131.1 ps at SS on 95 of 659 (best: 52.1 ps on 2, run 012) | open |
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
them; hold at every corner, met by the threshold-voltage ECO (run 018),
whose database passes routing, DRC, equivalence and the electrical check;
the project's own scripts on run 015's final database; the hand-off views
(`make views`, abstract, models at SS and FF, netlists, SPEF, one SDC a
mode), released from run 015, with the model check (`make check-models`)
passing on it; the integration notes and the measured results on runs 015
and 018; the layout picture (run 018).

Open, each a row of `signoff/pending` with its best figure: setup at SS in
`func` (-3.8 ps, run 018), port skew and clock slew (tables above). The
block is **not signed off**, and release 1.0 has not been made.

Also open:

* The ECO stage. `make signoff` now runs `make eco-vt`, which swaps
  threshold voltages on the routed wires with nothing rerouted (runs 017,
  018). `make eco` still runs the two rerouting rounds (`eco1`, then `eco`),
  each a repair on the extracted database and a full reroute of about
  2 h 15 min; this router routes every net again from its guides whatever
  wires it keeps (run 014), and each round's setup repair did not survive
  its reroute (runs 011, 012). The threshold-voltage ECO neither moves
  port registers nor buffers slow clock pins, which `make eco` does.
* Port skew and clock slew. Their causes are traced in run 018's record:
  the useful-skew step after the tree delayed the clock gates of
  `u_base_unpack` and so 116 port registers, and leaf nets with loads 25
  to 80 um from their buffer read below the split limit on placement
  estimates. The flow of commit `a1e2ae2` holds port registers out of
  that step and splits clock nets at 30 ps and 25 um; no routed run of it
  has been judged.
* The clock tree has 11,086 hold buffers and core_clk skew of 178.9 ps at
  SS on run 015 (`make check-clock-tree`).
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
