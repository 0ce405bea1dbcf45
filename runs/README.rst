.. ============================================================================
.. README.rst : table of flow runs
.. ============================================================================

=====================================
Flow runs
=====================================

Each run that decided something has a record in this folder. The table
gives the stage reached and the main figures, at SS in mode ``func`` unless
a record says otherwise. A dash marks a figure that the stage does not give.

=====  ===========  ============  ==========  ========  =========  =========  ========  ==========  ============================
Run    RTL commit   Stage         WNS (ps)    TNS (ns)  Hold (ps)  Overflow   DRC       Area (um2)  Decision
=====  ===========  ============  ==========  ========  =========  =========  ========  ==========  ============================
001    ``f0feb00``  synthesis     -           -         -          -          -         21,458      ``LANES`` 4 (79,066 cells)
002    ``e43a9c6``  placement     -256.5      -61.1     +16.8      -          -         11,227      RTL restructured for timing
003    ``f90c64b``  placement     -1.8        -0.004    +12.5      -          -         11,934      placed timing met
004    ``bf3a836``  global route  -368.9      -143.0    -39.7      0          -         13,051      repair on global routes
005    ``754e30d``  global route  -91.2       -28.3     +17.1      0          -         -           level the register tree
006    ``754e30d``  sign-off      -67.6       -11.9     -41.2      0          0         13,619      RTL freeze, ECO next
007    ``754e30d``  clock tree    -34.0       -0.2      +10.7      -          -         -           scan port buffers
008    ``754e30d``  ECO, placed   -21.1       -0.2      +24.7      -          -         -           ECO route stopped
009    ``754e30d``  global route  -76.0       -13.1     -          0          -         -           useful skew after the tree
010    ``754e30d``  global route  -68.4       -14.1     -          0          -         -           clock steps on global routes
011    ``754e30d``  ECO, routed   -81.5       -9.97     +25.0      0          -         -           second ECO round
012    ``754e30d``  ECO, routed   -79.6       -4.49     -23.6      0          0         -           repair needs routed estimates
013    ``754e30d``  global route  -57.5       -2.53     +13.6      0          -         -           register tree leaf wires
014    ``754e30d``  probes        -           -         -          -          -         -           split slow clock nets
015    ``754e30d``  sign-off      -17.7       -0.18     -0.2       0          0         13,834      swap Vt on routed wires
016    ``754e30d``  global route  -165.8      -49.9     -43.3      0          -         -           step not kept
017    ``754e30d``  ECO, Vt swap  -3.8        -0.004    +1.0       -          fail      -           routing broke, not kept
018    ``754e30d``  ECO, Vt swap  -3.8        -0.004    +1.0       -          0         -           make signoff takes it
019    ``754e30d``  routed        -59.4       -0.65     -11.6      0          -         -           port skew met, setup worse
020    ``754e30d``  clock tree    -15.2       -0.55     -9.8       -          -         -           step budget not taken on
021    ``754e30d``  ECO, Vt swap  -0.05       -0.000    +1.0       -          -         -           leaf step added
023    ``754e30d``  sign-off      -18.7       -0.064    -6.2       0          0         13,915      release 1.0, not signed off
024    ``754e30d``  sign-off      -13.1       -0.046    +0.6       0          0         13,915      hold and slew met, ECO again
025    ``754e30d``  ECO, Vt swap  -5.1        -         +3.3       -          -         -           sign-off lost, hold floor 3 ps
026    ``754e30d``  sign-off      -3.1        -0.005    +3.2       0          0         13,915      release 1.1, not signed off
027    ``754e30d``  sign-off      +3.0        0.000     +3.2       0          0         13,915      release 1.2, setup met
028    ``754e30d``  clock stage   -           -         -          -          3 (M5)    -           wide clock leaves not kept
029    ``754e30d``  sign-off      +3.8        0.000     +3.0       0          0         13,916      release 1.3, signed off
030    ``754e30d``  global route  -49.1       -3.9      +10.1      0          -         -           hold 3,669, scan restitched
031    ``754e30d``  sign-off      +5.0        0.000     +4.1       0          0         13,588      rtl check fails, no release
032    ``14932ab``  placement     -114.9      -55.0     -          -          -         22,918      tree ahead out, 54.1% used
033    ``4469b4a``  placement     -139.1      -61.3     -          -          -         -           ring select as before
034    ``5e41bea``  clock tree    -74.2       -2.4      -          -          -         -           setup 50 ps short of 031
035    ``6adca9e``  global route  -66.4       -6.7      +9.9       0          -         -           tree met, port paths short
036    ``6adca9e``  clock stage   -56.8       -1.8      -4.0       0          -         -           Vt ECO to -17.6, stopped
037    ``6adca9e``  global route  -32.6       -1.3      +8.8       0          -         -           port steps, repair share kept
038    ``6adca9e``  Vt ECO        +5.1        0.0       +3.6       0          0         -           port skew fails sign-off
039    ``6adca9e``  Vt ECO        +3.6        0.0       +3.6       0          179       -           clock stage route open
040    ``6adca9e``  Vt ECO        +3.6        0.0       +3.6       0          0         -           clock route clean, 2 sessions
=====  ===========  ============  ==========  ========  =========  =========  ========  ==========  ============================

Area is the Yosys area of cells and macros at synthesis, and the standard
cell area without taps once placed (for run 006, the sign-off command's
cell area). Run 006's figures are the sign-off command's, with hold at SS
in mode ``func``; the others are the flow's, run 008's are the ECO's
estimates before its detailed route, and run 011's are the flow's final
report after the ECO's route. Run 012's are the sign-off command's on the
second ECO round, with hold at FF, and so are run 015's, on its routed
database without the ECO. Run 016's are on the first global route before
the flow's repair, and run 017's are the sign-off command's on run 015's
database after the swaps, which failed its routing and DRC checks, and run
018's are the sign-off command's on the same swaps applied in a session of
their own, which passed them. Run 019's are the sign-off command's slack check on its routed database,
with hold at FF. Run 023's are the sign-off command's on its ECO database
``7_vt``, with hold at FF and the sign-off command's cell area, and so are
run 024's, whose ECO ran again on run 023's routed database. Run 025's are its ECO session's own, since the machine was replaced
during its sign-off. Run 027's are the sign-off command's on ``7_vt`` of an ECO run on run 026's routed stages, with hold at FF. Run 028's DRC column counts the router's violations left by its clock stage, whose clock slew was read by the project's own script and no sign-off figure taken. Run 029's are the sign-off command's on ``7_vt`` after the clock stage (far registers of slow clock leaves on buffers of their own, the block routed again) and the ECO, on run 026's routed stages, with hold at FF; it ended in ``SIGNOFF PASS``. Run 030's are the flow's after global routing, with hold at FF, on run 026's placement with the scan chains stitched again by clock branch and the kit's hold cells. Run 031's are the sign-off command's on ``7_vt`` of a ``make signoff`` from an empty build folder (its clock stage and ECO run twice, the first pass stopped), with hold at FF and the command's cell area; it ended in ``SIGNOFF FAIL`` on the ``rtl`` check. Runs 032 and 033 lay out the mended RTL and were stopped in placement; their figures are the placement's setup repair at its start (end-point TNS), and run 032's area is the Yosys area of cells and macros. Run 034's are a timing session's on its clock tree database (placement parasitics, SS, propagated clocks); it was stopped in global routing. Run 035's are the flow's report after global routing, with hold at FF; it was stopped in detailed routing, and its clock tree stage had left -3.2 ps. Run 036's are the flow's report after its clock stage, on run 035's global route routed in detail, with hold at FF; it was stopped in the threshold-voltage ECO, whose own session read -69.1 ps at SS at its start and -17.6 ps after four rounds. Run 037's are the flow's report after global routing, with hold at FF, from run 035's placement with the clock tree of commit ``4a324fd`` and the repair share of commit ``5444b03``; it was stopped there. Run 038's are the flow's report after the threshold-voltage ECO (``7_vt``), with hold at FF, on run 037's global route routed in detail with the clock stage of commit ``8c410e1``; the sign-off command's figures are in its record. Run 039's are the flow's report on the first pass of its threshold-voltage ECO (``7_vt``), with hold at FF, from an empty build folder with the port register move of commit ``f3711ba``; its DRC column counts the violations that the first pass of its clock stage's route left, which a second pass that rerouted the nets they name left as they were, and the sign-off command was not run on it. Run 040's are the flow's report after its threshold-voltage ECO (``7_vt``), with hold at FF, from an empty build folder with run 039's flow inputs (the same figures to the final report); its DRC column counts the violations that the clock stage's route left, in two sessions with the route of commit ``add586f``, and the sign-off command had not run on it when its record was written. Run 020's are the flow's after the clock
tree, with hold at FF, and run 021's the sign-off command's slack check on
run 015's database after the widened swaps. The RTL was frozen at commit
``754e30d`` from run 006 to run 031, and runs 032 on lay out the RTL
changes named in their records.
