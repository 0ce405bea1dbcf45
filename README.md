# Trembler-HRD

Trembler-HRD is the hierarchical residual decoder of a broadcast contribution
gateway, hardened as one flat ASAP7 macro named `trembler_hrd`. Each pass
upsamples one plane of the lower echelon by two in each direction with a
separable four-tap filter, offsets every 2x2 block to the mean of its lower
sample, and adds residuals decoded by four entropy decoder lanes from a
canonical prefix-coded bitstream. It runs at 1.0 GHz on `core_clk` and
produces six samples per cycle, and its kernel, code table and pass geometry
load over a 16-bit register ring on the asynchronous 100 MHz `ring_clk`.

![Placed layout, run 003](doc/images/placed.png)

*Placed layout of run 003 (RTL commit `f90c64b`): SRAMs blue, flip-flops
green, clock gates magenta, SLVT cells orange, pins red.*

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run and the RTL commit that made it. The block is
**not signed off**: routing, GDS and the full sign-off run are still open,
and timing after the clock tree is not met.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, `func`, 1.0 ns | slack >= 0 after routing | -1.8 ps placed (ideal clocks) | run 003, `f90c64b` |
| Setup at SS, `shift`, 10 ns | slack >= 0 after routing | met placed | run 003, `f90c64b` |
| Setup at SS, `func`, after the tree and global route | slack >= 0 | -368.9 ps at global route (flow's own report) | run 004, `bf3a836` |
| Hold at FF, 8 ps uncertainty | slack >= 0 after routing | -39.7 ps at global route (flow's own report) | run 004, `bf3a836` |
| Global route overflow | none | 0 | run 004, `bf3a836` |
| Samples per kcycle (`workload`) | 5,940 or more | 5,996 | bench, `f90c64b` |
| Coded residuals per lane per kcycle (`dense`) | 990 or more | 995 | bench, `f90c64b` |
| Latency, every beat of whole passes (`latency`) | 12 cycles or less | 12 | bench, `f90c64b` |
| Gap between passes (`passes`) | 2,000 cycles or less | 344 | bench, `f90c64b` |
| Mutants caught, all / control | 85% / 70% | 100% / 90% | `make test`, `f90c64b` |
| RTL lines / branches covered | 90% / 90% | 99.0% / 99.1% | `make test`, `f90c64b` |
| Placed cells | about 51,000 (estimate) | 86,521 with `LANES` 4 | run 003 |
| Starting utilization | 52% | 52.5% at the floorplan, with taps | run 003 |
| Outline | about 2:1, east-west | die 303.91 x 153.36 um | run 003 |
| SLVT share | 32% of cells or less | 1.3% placed | run 003 |
| Static IR drop per rail | 3% or less | not yet measured | |
| Signal layers M2 to M7, power M8 and M9 | | detailed routing not finished | run 004 |
| DRC and LVS | no class beyond a stock block's | not yet run | |

`LANES` is 4, the nearest value to the planned cell count, since one lane
costs about 7,300 cells and four already exceed it (run 001). A pass whose
groups are all coded therefore runs at four samples per cycle.

## What is closed and what is open

Closed: the specification, interface and review documents; the bit-exact
reference model and its twelve bench cases; the full RTL at `LANES` 4; the
self-checking bench with its four figures; mutants and coverage in CI;
constraints for both modes; the flow through detailed placement with placed
timing at SS within 2 ps of the period.

Open: setup after the clock tree (-86 ps) and at global route (-369 ps,
worst path `s_base_tvalid` into the enable of a cloned clock gate) and hold
at FF (-40 ps on scan shift paths), from run 004; detailed routing (24,831
violations halfway through its second pass), GDS and the complete sign-off
run in both modes at SS, TT and FF, so nothing is yet in `signoff/pending`;
IR drop, power, DRC and LVS; the project's own scripts on a final build; the
ring node's place in the south west; RTL freeze. The clock tree was built for
the first time in run 004 (core_clk skew 161 ps at SS, 109 ps at FF).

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
`make route` and `make final` continue to GDS, `make check-scripts` runs the
project's own sign-off scripts, and `make signoff` does all of it and the
complete sign-off run. `make cases` regenerates the bench cases from the
model.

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, sign-off scripts |
| `runs/` | table of flow runs and their records |
