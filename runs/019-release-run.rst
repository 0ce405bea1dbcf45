.. ============================================================================
.. 019-release-run.rst : make signoff from a clean checkout, flow a1e2ae2
.. ============================================================================

======================================================================
Run 019: make signoff from a clean checkout, with the clock tree fixes
======================================================================

1 Run
=====

A clean clone of commit ``a1e2ae2`` with an empty build folder, on eight
threads: ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, started
at 15:19. Its clock tree stage holds every port register's leaf out of
the useful-skew step and splits clock nets at 30 ps estimated in groups of
25 um (run 018, section 3); its ECO stage is ``make eco-vt``. Before that
stage began, the clone was brought to commit ``d412482`` (fast forward),
whose only flow change is the widened threshold-voltage ECO of run 021; the
stages before it have the same inputs at both commits, by their hashes.

2 Stages
========

=================  =======  ==================================================
Stage              Time     Figures from the flow's logs and reports
=================  =======  ==================================================
synthesis to       15 min   same inputs as run 015
placement
clock tree         39 min   108 slow clock nets split (229 buffers, 16 drivers
                            moved); 735 delay buffers to balance the leaves;
                            143 leaves delayed for useful skew (run 015: 178);
                            setup at SS -27.0 ps, TNS -0.66 ns, hold at FF
                            -9.9 ps on placement estimates; 9,892 hold buffers
                            (run 015: 875)
global route       50 min   0 overflow; setup at SS -32.1 ps, TNS -0.35 ns;
                            hold -9.3 ps at SS and -11.2 ps at FF after 1,222
                            hold buffers (run 015: -27.7 ps, +12.5 and +3.4 ps)
detailed route     2 h 34   violations by iteration 32,229, 4,701, 3,511, 136,
                            9, 4, 4, 0; peak 36.4 GB
=================  =======  ==================================================

The worst setup path after the tree and at global route ends on the
enable of ``_153866__clone_4``, a clone of ``u_base_unpack``'s clock gate,
from ``s_base_tvalid``: with its port registers held, the gate no longer
takes the delay that met its enable in run 015 (run 020 tried one step).

3 Sign-off on the routed database
=================================

The full sign-off run of ``make signoff`` comes after the ECO stage and the
views, and had not ended when these records were written, so
``runs/signoff.csv`` stays run 015's. The sign-off command's slack and
clock checks were run on the routed database ``6_final`` beside it, with
their own output folder (``runs/excerpts/019/signoff.txt``):

::

    FAIL  slack        29 of 36 items passed, 250 s
    FAIL  clocks       14 of 17 items passed, 698 s
            fail pending/port_skew/*: nothing fails under the pending row
            fail slew/func/TT: 68.902 ps (at most 60),
                 g_lane[3].u_lane.word_q[2][84]$_DFFE_PP_/CLK; 3 of 10649 pins over

=========================  ==============  ==============  ==============
Figure                     Run 015         Run 018         Run 019
=========================  ==============  ==============  ==============
Setup SS func (ps)         -17.7 (31)      -3.8 (2)        -59.4 (66)
TNS SS func (ns)           -0.18           -0.004          -0.65
Hold, worst (ps)           -0.2 FF (1)     +1.0 FF         -11.6 FF (4)
Port skew core_clk SS      131.1 (95)      131.1 (95)      31.0 (0)
Port skew TT / FF          108.8 / 95.1    108.8 / 95.1    24.6 / 20.7
Clock slew TT (ps)         95.8 (35)       95.8 (35)       68.9 (3)
=========================  ==============  ==============  ==============

Port skew passes at every corner in both modes, for the first time: the
port registers' leaves no longer take delay buffers. Clock slew falls from
95.8 ps on 35 pins to 68.9 ps on 3, the best figure so far (run 011: 71.4
ps). Setup at SS is worse: the worst path is again ``s_base_tvalid`` to
the enable of ``_153866__clone_4``, which without the delay on that gate
misses by 59.4 ps, and 66 endpoints miss. Hold misses by 8.4 to 11.6 ps at
every corner on one scan path, ``g_lane[1].u_lane.read_offset_q[5]`` to
``read_offset_q[1]/SI``.

4 ECO stage
===========

``make eco-vt`` on it (eight threads, the stage of commit ``d412482``)::

    vt_eco: setup round 1, 114 paths, 363 cells faster
    vt_eco: setup at SS -63.7 ps, hold at FF -11.6 ps
    vt_eco: setup round 2, 11 paths, 0 cells faster
    vt_eco: hold round 1, 5 paths, 5 cells slower
    vt_eco: setup at SS -63.7 ps, hold at FF -9.8 ps
    vt_eco: hold round 2, 1 paths, 1 cells slower
    vt_eco: setup at SS -63.7 ps, hold at FF -6.8 ps
    vt_eco: setup after hold round 1, 11 paths, 0 cells faster
    vt_eco: capture leaves round 1, 10 paths, 2 leaf buffers slower
    vt_eco: 370 cells swapped

The stage's session read -63.6 ps at the start, against the sign-off
command's -59.4 ps. The swaps could not move the worst path: its endpoint
is a clock gate's enable, which neither the cell swaps nor the leaf step
touch, and its cells were SLVT after the first round. The sign-off command
had not judged the ECO's database when these records were written.

5 Outcome
=========

The clock tree fixes close port skew and most of the clock slew, and move
the setup miss onto the enable path of ``u_base_unpack``'s clock gate from
``s_base_tvalid``, where run 015 had hidden it behind 70 ps of gate delay
and port skew. Next on that path: one useful-skew step for the port
registers (run 020, -15.2 ps against -27.0 ps after the tree), or the
enable's logic driven from a register or a buffer tree placed with the
gate clones. The hold miss on the scan path is for the hold repair after
global routing.
