# Trembler-HRD

Trembler-HRD is the hierarchical residual decoder of a broadcast contribution
gateway, hardened as one flat ASAP7 macro named `trembler_hrd`. Each pass
upsamples one plane of the lower echelon by two in each direction with a
separable four-tap filter, offsets every 2x2 block to the mean of its lower
sample, and adds residuals decoded by four entropy decoder lanes from a
canonical prefix-coded bitstream. It runs at 1.0 GHz on `core_clk` and
produces six samples per cycle, and its kernel, code table and pass geometry
load over a 16-bit register ring on the asynchronous 100 MHz `ring_clk`.

![Layout of run 026, cells coloured by unit](doc/images/layout.png)

*Layout of run 026 (flow commit `a7e8268`, RTL commit `754e30d`), drawn
from its `7_vt.odb`: the nine SRAM macros outlined, registers solid in
the colour of their unit, other logic pale in the colour of the registers
it connects to, clock buffers and gates black, signal pins red on the die
edge. Made by `make picture ODB=build/trembler_hrd/7_vt.odb`.*

## Release 1.2

Release 1.2 is the flow of commit `ceffb76` on the RTL of commit
`754e30d`, built by run 027 (`runs/027-eco-port-reference.rst`):
`make signoff NUM_CORES=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` from a
clean checkout, through the threshold-voltage ECO (`7_vt`), the hand-off
views, the sign-off command and the project's own scripts. Its build
folder held run 026's stages up to the routed database (`6_final`), which
`make` kept since none of their inputs changed; run 026 built them from an
empty build folder (commit `a7e8268`) and gave run 023's figures exactly,
so run 027 is not itself a run from an empty build folder. The committed
abstract and models (`views/`) are run 027's, and `runs/signoff.csv` holds
its figures. Release 1.2 differs from 1.1 in the ECO stage only: port
paths are judged against the mean clock arrival, and the clock branch
step may move the session's own reference register.

The block is **not signed off**: the sign-off command ends in `SIGNOFF FAIL` with 26 checks passing. Open: clock slew at TT, 78.9 ps on 6 pins, in `signoff/pending`. `slack` failed only on the setup pending row, under which nothing failed any more; the row was removed. `rebuilt` failed because the committed views were run 026's, and the views were then released from run 027. `signoff run --release` was not run.

## Targets and results

Every figure is run 027's, from the sign-off command on `7_vt` or from
the project's scripts in the same make, unless the row names another run.

| Target | Limit | Measured (run 027) | Status |
|---|---|---|---|
| Setup at SS, `func`, 1.0 ns | slack >= 0 | +3.0 ps (run 026: -3.1 ps on 2 endpoints; run 023: -18.7 ps on 6) | met |
| Setup at TT and FF, `func` | slack >= 0 | +95.9 ps, +142.0 ps | met |
| Setup in `shift`, 10 ns | slack >= 0 | +828.3 ps (SS) | met |
| Hold, both modes | slack >= 0 | +8.3 ps at SS, +4.7 ps at TT, +3.2 ps at FF | met |
| Port skew, `core_clk` | 50 ps from the mean | 42.2 ps at SS, 32.2 at TT, 24.4 at FF | met |
| Clock slew at TT | 60 ps | 78.9 ps on 6 of 10,649 register clock pins | open |
| Signal slew, capacitance, fanout | Liberty | worst slew 312.6 ps at SS against 320 ps; capacitance passes | met |
| Routing | no violation | 0 router violations, 660,412 um of wire | met |
| DRC, LVS | no class beyond a stock block's | both pass; DRC on 100 of 496 windows, LVS by tracing (the kit has no LVS deck) | met |
| Static IR drop per rail | 3% or less | 1.62% on VSS (11.4 mV), 1.26% on VDD | met |
| Power on the `workload` run | reported | 64.6 mW at TT, SRAMs 37.7 mW | reported |
| SLVT share | 32% or less | 8.4% of 102,485 cells | met |
| Outline | about 2:1 | die 304.290 x 153.360 um (46,666 um2) | met |
| Placed cells | about 51,000 (estimate) | 102,485 with `LANES` 4; 85,012 after synthesis | above the estimate |
| Samples per kcycle / coded per lane per kcycle | 5,940 / 990 | 5,996 / 995 | met |
| Latency / pass gap | 12 / 2,000 cycles | 12 / 344 | met |
| Mutants caught, all / control | 85% / 70% | 100% / 95% | met |
| Lines / branches covered | 90% / 90% | 99.0% / 99.1% | met |
| Models against flat timing | 10 ps | worst 0.76 ps at SS, 0.75 ps at FF | met |

Clock insertion (`make check-clock-tree`, run 026; run 027 read the same skew and insertion at SS): `core_clk` 411.3 to 566.6 ps at SS (mean 455.1 ps) and 251.1 to 330.0 ps at FF; `ring_clk` 341.5 to 411.0 ps at SS and 195.0 to 236.2 ps at FF; 11,330 hold buffers.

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
trees, routing with no violation, fill and the GDS; setup, port skew, hold and signal slew at every corner (run 027); the sign-off run of run 027 with 26 checks passing, and run 026's complete run from an empty build folder with 25; the
hand-off views (`make views`: abstract, models at SS and FF, netlists,
SPEF, one SDC a mode), released from run 027; the integration notes and
measured results from run 026, with run 027's timing figures in the
integration notes; the layout picture (run 026).

Open, a row of `signoff/pending` with its cause and best figure:

* Clock slew at TT, 78.9 ps on 6 pins at the far end of four leaf nets routed on M2 and M3. The clock stage (`make eco-clock`, on with `CLOCK_ECO=1`) routes those nets at twice the width and spacing and the block again from its global routes; run 028 ran it to its end on run 026's routed database (`runs/028-clock-stage-wide-leaves.rst`): the project's own check at TT read 71.5 ps on 5 pins, and the route left 3 `Rect Only` violations on M5 after 3 h 37 min, so the stage is not kept and stays off by default. No sign-off figure was taken on it.

Also open:

* `make eco` still runs the two rerouting rounds (`eco1`, then `eco`), each
  a full reroute of about 2 h 15 min whose setup repair did not survive its
  reroute (runs 011, 012); `make signoff` takes `make eco-vt`, which swaps
  threshold voltages with every wire kept and neither buffers nor moves.
* The flow's clock tree and global route stages read the SDC before any
  parasitics, so the register that their port budgets count from is
  chosen on pin loads; in run 023 that choice differed from the sign-off
  command's by about 25 ps of clock arrival. The ECO stage and the check
  scripts read the SDC after extraction; the flow's stages were left as
  they are.
* Run 027 is not a run from an empty build folder: it reused run 026's
  routed stages, whose inputs had not changed. No complete run from an
  empty build folder has been made at commit `ceffb76`.
* Hold at FF is met by 3.2 ps only, below the 4 to 6 ps by which flat
  timing of a chip has read hold inside a block worse on this kit.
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
swaps cells for their twins of another threshold voltage on the routed
database (after `make eco-clock` when `CLOCK_ECO=1`, which routes slow clock
leaf nets again at twice the width and spacing; not kept after run 028), on data paths, clock branches and the drivers of slow nets, with
every wire kept (runs 017, 018 and 024 to 026), `make views` writes the hand-off views, `make check-scripts` runs the
project's own sign-off scripts, and `make signoff` does all of it, with
`make eco-vt` as its ECO stage, and the complete sign-off run. From a clean
checkout on twelve threads, `make signoff` took 4 h 52 min in run 026 (06:20 to 11:12): 18 min to placement, 41 min for the clock tree, 46 min for global routing, 1 h 47 min for detailed routing, 35 min for the final report and the ECO, 9 min for the views, 22 min for the sign-off command and 11 for the scripts. It ends with status 1 when the sign-off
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
