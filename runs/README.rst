.. ----------------------------------------------------------------------------
.. README.rst : table of flow runs of minivet_swa
.. ----------------------------------------------------------------------------

=====================
minivet_swa flow runs
=====================

Each row below is one run of the flow, numbered in the order it was made. Slack
figures are at the SS corner (0.63 V, 100 C) with derates and uncertainty in.
Up to placement the clocks are ideal, and from the clock tree on they are
propagated. Figures before global routing are estimates from placement
parasitics, and those at global route use its parasitics. Hold is the worst
at either corner, read with both corners loaded. Macro timing rests on the typical-only SRAM views. A run
that decided something has its own record, named in the last column.

====  ============  =========  ===========  =========  ========  =====  ============  ==========================
run   stage         WNS (ps)   TNS (ns)     hold (ps)  overflow  DRC    area (um2)    record
====  ============  =========  ===========  =========  ========  =====  ============  ==========================
01    synthesis     --         --           --         --        --     17,527        01_first_synthesis.rst
02    global place  -303       --           -2         --        --     16,558        02_placement_runtime.rst
03    synthesis     --         --           --         --        --     13,371        03_placement_ncols4.rst
03    global place  -274       -45.2        -2         --        --     15,286        03_placement_ncols4.rst
03    detail place  -118       -8.2         -3         0         --     15,342        03_placement_ncols4.rst
04    synthesis     --         --           --         --        --     13,439        04_placement_met.rst
04    global place  -72        -1.6         -2         --        --     15,010        04_placement_met.rst
04    detail place  0.0        0.0          -2         0         --     15,033        04_placement_met.rst
05    clock tree    +0.5       0.0          -57        --        --     16,225        05_clock_tree.rst
05    global route  -32.6      -1.2         -57        0         --     16,225        05_clock_tree.rst
06    clock tree    +0.5       0.0          -41        --        --     16,292        06_routed.rst
06    global route  +0.2       0.0          -42        0         --     16,337        06_routed.rst
06    routed        +9.2       0.0          -15.4      0         113    16,197        06_routed.rst
06    final (ECO)   -2.3       -0.002       -5.0       0         115    16,446        06_routed.rst
07    global place  -66.1      -1.1         -3         --        --     15,013        07_closure.rst
07    detail place  -2.2       -0.002       -3         0         --     15,038        07_closure.rst
07    clock tree    +0.5       0.0          -23        --        --     16,169        07_closure.rst
07    global route  -2.5       -0.006       -29        0         --     16,495        07_closure.rst
07    routed        +5.7       0.0          -46        0         --     16,495        07_closure.rst
07    final (ECO)   +5.7       0.0          -9.1       0         0      16,362        07_closure.rst
08    global place  -31.1      -0.20        -2         --        --     15,004        08_signoff.rst
08    detail place  -1.8       -0.002       -2         0         --     15,030        08_signoff.rst
08    clock tree    +0.3       0.0          -32        --        --     16,189        08_signoff.rst
08    global route  -0.2       -0.0002      -30        0         --     16,468        08_signoff.rst
08    routed        +6.9       0.0          -29        0         --     16,468        08_signoff.rst
08    final (ECO)   +0.1       0.0          +2.7       0         0      16,342        08_signoff.rst
09    global place  -48.1      -0.64        -2         --        --     15,009        09_release.rst
09    detail place  +3.7       0.0          -2         0         --     15,030        09_release.rst
09    clock tree    -2.1       -0.005       -31        --        --     16,185        09_release.rst
09    global route  -0.6       -0.0006      -30        0         --     16,446        09_release.rst
09    routed        +6.8       0.0          -37        0         --     16,446        09_release.rst
09    final (ECO)   +10.0      0.0          +3.1       0         0      16,319        09_release.rst
10    global place  -86.6      -0.99        -2         --        --     15,008        10_start.rst
10    detail place  +4.5       0.0          -2         0         --     15,034        10_start.rst
10    clock tree    +0.1       0.0          -31        --        --     16,192        10_start.rst
10    global route  +0.1       0.0          -30        0         --     16,448        10_start.rst
10    final (ECO)   +11.6      0.0          +3.5       0         0      16,333        10_start.rst
11    ready ECO     -37.3      --           -27        --        --     --            11_eco.rst
12    ready ECO     -115.5     -16.4        -27        --        --     --            12_eco.rst
13    ready ECO     -4.1       --           -27        --        --     --            13_eco.rst
13    ready ECO     +11.6      0.0          +3.4       --        48     16,376        13_eco.rst
14    global place  -88.9      -5.2         -1         --        --     15,095        14_release.rst
14    detail place  -4.0       -0.008       -1         0         --     15,123        14_release.rst
14    clock tree    -1.0       -0.003       -30        --        --     16,266        14_release.rst
14    global route  +0.2       0.0          -27        0         --     16,536        14_release.rst
14    final (ECO)   +13.6      0.0          +3.0       0         0      16,417        14_release.rst
14    final (ECO)   +13.1      0.0          +3.5       0         0      16,417        14_release.rst
====  ============  =========  ===========  =========  ========  =====  ============  ==========================

Area is the standard-cell area without the 12,497 um2 of macros. Overflow is
that of global routing on the placed database, and DRC waits for detailed
routing. Runs 01 and 02 ran at NCOLS = 6 and at an earlier RTL of NCOLS = 4;
runs 03 and 04 ran from the committed flow and design description, run 04 after
the reciprocal and requantizer products were rewritten as nibble products.
Run 05 took the placed database of run 04 through the clock tree and global
routing. Its hold figure is that of the control clock at FF, which the
two-corner session reads too pessimistically, as its record explains.
Run 06 ran again from global placement with the scan stitching fix and took the
block to GDS. Its routed and final rows come from the sign-off command, one
corner a session at SS, TT and FF in both modes, with the slack of the worst
mode. The DRC column counts the markers of the kit's deck in the windows it
checked, and the overflow of the routed rows is that of global routing before
detailed routing.

Run 07 ran from an empty build folder with the new supply grid, the split clock
gates and the incremental ECO. Its routed row comes from the ECO stage's first
extraction with both corners loaded, whose hold figure holds the control clock's
pessimism, and its final row from the sign-off command, whose DRC found nothing.

Run 08 ran in a fresh clone with an empty build folder, with the supply mesh at
10.8 um, the wide clock trunk and the crossing hold margin. Its clock tree,
global route and routed rows carry the same control clock pessimism, and its
final row comes from the sign-off command.

Run 09 is the release run: a fresh clone of commit 5cc04b2 with an empty build
folder, the flow of run 08 with the fixed model generator. Its synthesis gave another
netlist than run 08's, so every later row differs. Its final row comes from the
sign-off command with the release bars.

Run 10 is the frozen flow with repeatable synthesis, in a fresh clone of commit
da3cf82 with an empty build folder. Its final database is the start of the result
ready ECO, and its final row comes from the sign-off command. Run 11 is the first
result ready ECO on it, and run 12 the second; their rows come from the ECO stage's
own extraction with both corners loaded, and sign-off was not run on them.
Run 13 rebuilt run 10's start database on a new machine and ran the ECO with
held wires. Its first row is the first try's stage timing; its second row is the
second try's sign-off in the ECO configuration, which failed on LVS, DRC (48
markers of the kit's deck) and the routing check, so its figures were not kept in
``signoff.csv``.

Run 14 built the delivered RTL, with the result ready change and the reset mends,
from an empty build folder on a new machine. Its first final row is the sign-off of
its first final database, which passed while the own clock check found 80.8 ps of skew;
its second final row is the sign-off of the final database after the closure ECO moved
a register off a branch net of the clock tree, on the same routed database, as the
second build from an empty folder gave it again on a new machine.

The file ``signoff.csv`` beside this table is generated by ``make record``, the
sign-off run with ``--record``. It holds the main figures of the sign-off of run
14, and later full sign-off runs are held to them within 2%. The release run 09 was
held to those of run 08 and kept within.
