.. ============================================================================
.. 010-useful-skew.rst : useful skew on the balanced clock leaves
.. ============================================================================

=====================================
Run 010: useful skew
=====================================

1 Run
=====

Run 009 balanced the clock leaves and lost the skew that some long paths
had lived on. Commit ``7540922`` adds ``hrd_skew_clock_leaves`` to the tree
stage, after the design repair and before the timing repair. In each of up
to four rounds, a leaf whose registers miss setup at SS while the paths
that they launch have at least 35 ps more slack takes one
``BUFx2_ASAP7_75t_L`` ahead of its input, and a clock gate whose enable
misses takes one ahead of its CLK pin when its registers' outgoing paths
have that room.

Run 010 ran ``make global-route`` at commit ``7540922`` in a build folder
whose synthesis, floorplan and placement were run 009's, kept because the
sha256 of their inputs matched, on eight threads. It was stopped in the
timing repair on the global routes.

2 Clock tree
============

The balancing gave the same 440 delay buffers as in run 009. The useful
skew step then moved 172 leaves with 430 buffers:

::

    skew_clock_leaves: round 1, 150 leaves delayed
    skew_clock_leaves: round 4, 58 leaves delayed
    skew_clock_leaves: 172 leaves, 430 delay buffers in all

The table gives the flow's slack report after the stage's repair and
``check_clock_tree.tcl`` on ``4_cts.odb``, with parasitics estimated from
placement.

===================================  =====================  =====================
Figure                               Run 009                Run 010
===================================  =====================  =====================
setup at SS, WNS and TNS             -36.1 ps, -6.77 ns     -3.0 ps, -0.016 ns
hold at SS and FF                    +10.3 ps, +5.1 ps      -12.3 ps, -30.0 ps
setup at FF                          +128.3 ps              +125.4 ps
core_clk at SS, insertion and skew   435.5 to 473.9, 38.4   433.8 to 549.7, 115.9
core_clk at FF, insertion and skew   256.1 to 300.4, 44.3   255.6 to 322.5, 67.0
hold buffers (own script)            8,021                  9,552
clock delay buffers                  440                    870
===================================  =====================  =====================

Setup after the tree was nearly met, but the hold repair ended with
RSZ-0064 at -29.4 ps (TNS -0.90 ns), on scan inputs such as
``g_lane[2].u_lane.capture_tag_q[0]/SI`` whose flip-flops the step had
delayed. The step looks at setup only, and it does not keep port registers
within the port skew limit.

3 Global route, stopped
=======================

Global routing had no overflow (20.2% usage). On the global routes the
timing repair found 668 endpoints failing setup at SS, worst -159.0 ps,
against -3.0 ps after the tree, and after 2,650 iterations stood at -68.4
ps (TNS -14.1 ns), again on the lanes' ``head_q`` registers:

::

       0* | ... | -158.962 | -20251.3 | -21460.4 | 668 | g_lane\[3\].u_lane.head_q\[12\]$_DFFE_PP_/D
    2650* | ... |  -68.389 | -14055.8 | -13930.4 | 668 | g_lane\[2\].u_lane.head_q\[20\]$_DFFE_PP_/D

The run was stopped there, so that the machine could route run 011.

4 Diagnosis and what is open
============================

Runs 007, 009 and 010 all lose 50 to 150 ps between the tree stage and the
global routes (-34 to -85, -36 to -144 and -3 to -159 ps), and the repair
on the global routes does not win it back. To find where, run 010's
``4_cts.odb`` was timed at SS in mode ``func`` in a session of its own,
first with placement estimates and then after a global route with the
flow's layer settings and global-route parasitics. WNS went from -7.7 to
-136.8 ps and TNS from -0.02 to -20.2 ns. The mean arrival of the 1,263
clock leaves rose by 19.5 ps, but unevenly, from +3.0 ps to +84.0 ps, so
the balance and the useful skew, both computed with the placement estimate
of the clock wires (M5 resistance), did not survive the global routes. On
the worst path the launching leaf ``clkbuf_leaf_6_core_clk_regs`` took
149.8 ps on the global routes:

::

    39.7  346.7 ^ clkbuf_2_1_0_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
   149.8  496.6 ^ clkbuf_leaf_6_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
     2.3  498.8 ^ g_lane[3].u_lane.word_head_q[0]$_SDFFE_PP0N_/CLK (SDFHx2_ASAP7_75t_SL)
   ...
                -136.8   slack (VIOLATED)  at g_lane[3].u_lane.head_q[0]/D

The next step is therefore to make the tree stage's clock estimate match
the routes (clock wires kept to the layers that the estimate assumes, or
the estimate taken from the layers used), and to run both clock steps
again on the global routes, with hold and the port registers in the useful
skew's condition. None of this has been run yet.

Not run: hold repair and the antenna check on the global routes, detailed
routing, sign-off and the check scripts.
