Pipeline stages on the layout
=============================

The plan's floorplan said that pixels flow from west to east in stage columns
and that the row of mean SRAMs sits above the columns of stages 8 to 11. We
coloured every standard cell of the routed layout by its pipeline stage to see
how far the placer keeps to that. The layout is the one that the whole
sign-off run of the closure work read (commit 0effd02 and later; the run
table names the commit).

.. image:: stage_columns.png
   :width: 100%

How a cell gets its stage
-------------------------

``scripts/stage_picture.py`` reads the positions from the DEF, the connections
from the Verilog netlist of the same step and the pin directions from the cell
LEFs. A register is in stage k when its name contains ``_sNN_`` with NN = k,
for example ``g_lane[0].u_lane.u_tone_map.base_s10_q[3]$_DFF_P_``. That holds
for 1,558 of the 8,563 flops. A logic cell is in stage k when it lies in the
fan-in cone of a stage-k register's D pin. The walk goes backwards from D
through logic and stops at flops, clock gates, SRAMs and ports. Clock and scan
pins (SI, SE) are not followed.

A cell in the cones of several stages is drawn in the stage whose registers it
reaches most often, the earlier stage on a tie. Only one cell in this layout
is shared that way. It is an inverter in the synchronous reset of the sideband
valid and commit bits, which reaches every stage. Cells with no stage are grey
and fill and tap cells are left out. The bars under the die give the x range
that holds 80% of each stage's cells (10th to 90th percentile) and the
centroid.

The placed layout's picture and table come from ``make stage-picture``
(``build/stage_columns.png`` and ``build/stage_columns.txt``). The routed one
above was drawn with the same script and LEF files::

    lef=$PLATFORM_DIR/lef
    python3 scripts/stage_picture.py --def build/10_eco.def --netlist build/10_eco.v \
        --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        --lef $lef/fakeram_256x128.lef --lef $lef/fakeram_256x64.lef \
        --png runs/stage_columns.png --title "sokcho_dm, routed: standard cells by pipeline stage"

Results
-------

Positions are in um from the die's lower-left corner. The core spans x 1.08
to 201.96 and y 1.08 to 101.52::

    Stage  Registers  Logic  Cells  Centroid x  Centroid y  80% of cells in x
    s00           40    189    229        19.4        15.6     1.6 to   36.9
    s01          163   1710   1873        35.3        15.5    28.6 to   44.2
    s02           76   1074   1150        40.0        24.2    32.1 to   48.8
    s03          200   1523   1723        45.8        38.0    39.6 to   52.3
    s04           76    270    346        46.9        42.5    35.4 to   55.1
    s05           58    279    337        46.6        59.1    35.4 to   53.4
    s06          106   3057   3163        46.4        84.7    31.2 to   65.1
    s07           40    742    782        50.5        78.8    40.0 to   60.4
    s08          209   2002   2211       111.9        54.7    55.9 to  182.1
    s09           94    628    722       127.6        47.9    56.7 to  179.1
    s10           90   5516   5606       119.5        29.0    82.7 to  162.1
    s11          134   1108   1242        94.2        32.4    58.8 to  152.8
    s12           55    190    245       100.0        32.1    64.6 to  156.5
    s13          133    517    650       180.8        30.8   158.2 to  193.5
    s14           45    114    159       190.6        34.7   183.8 to  197.4
    s15           39    125    164       196.3        43.3   195.5 to  200.1

Of the 44,141 placed cells, 20,602 have a stage. The same script's table by
unit shows where the wide stages come from::

    Stage  Unit                             Cells  Centroid x  Centroid y  80% of cells in x
    s08    g_lane[0].u_lane.u_lms_to_ictcp   1115        59.5        65.6    53.8 to   64.7
    s08    u_detail.u_blur_window             898       177.2        38.2   169.7 to  185.0
    s08    u_detail.u_position                190       111.9        68.7    96.0 to  157.0
    s09    u_detail.u_upsample                373       175.0        30.4   169.8 to  180.5
    s09    g_lane[0].u_lane.u_lms_to_ictcp    219        60.2        59.4    55.5 to   64.9
    s10    g_lane[0].u_lane.u_tone_map       5600       119.5        29.0    82.7 to  162.1
    s11    g_lane[0].u_lane.u_tone_map       1236        94.0        32.3    58.7 to  152.8
    s12    g_lane[0].u_lane.u_tone_map        239        99.1        31.4    64.6 to  156.5
    s13    g_lane[0].u_lane.u_tone_map         55       158.5        40.1   157.3 to  160.1

What the picture shows
----------------------

The stages do not form west-to-east columns. The pixel inputs are on the west
edge near the south-west corner, and the lane climbs north from there in the
west third of the core. PQ decode, RGB to LMS and PQ encode (stages 1 to 7)
stack from south to north between x 28 and 65 um, with their centroids rising
from y 16 to 85 um while x moves only from 35 to 51 um. Each colour channel
forms a cluster of its own.

LMS to ICtCp (stages 8 and 9) sits next to the encode at x 54 to 65 um. The
tone map's stage 10 is the curve read, which selects from the curve bank
flops, and the placer spread the banks over the centre and south of the core,
so stage 10 covers x 83 to 162 um. Stages 11 and 12 sit at its west end
(x 59 to 100 um). Stages 13 to 15 (ICtCp to L'M'S') gather at the east edge by
the outputs, so the pixel path makes one long trip of about 90 um east from
stage 12 to stage 13. The blurred intensity makes the other, from the
upsample at x 175 um back to the tone map.

The mean SRAM row spans x 115 to 202 um along the north edge. Under it lie
the east half of the curve banks, the local detail's blur window and upsample
(stages 8 and 9 of the detail path) at its east end, and further south the
output stages. The lane's stages 8 to 12 lie west of the row. The plan now
says so.

Timing
------

The layout meets timing, and the shape above does not limit it. The worst
setup path (stage 8, from ``u_detail.u_position.phase_q[3]`` to the blur
window's ``right_s08_q[19]``) stays inside the blur window's cluster, so it
is set by logic depth and not by distance (see the worst-path record). The
two long trips have room: stage 13's worst slack is +126.9 ps and stage 10's
+105.5 ps. A region or guide would gain no timing here, so no placement
constraint was added, and the plan's wording was corrected instead.

Failing cases
-------------

``make stage-picture-fails`` renames every ``_sNN_`` in a copy of the placed DEF
and netlist and runs the script on it. It must stop without a picture::

    stage picture: no register has _sNN_ in its name, so no cell can be given a stage
    stage picture stopped on a layout without stage registers, as it must

Run by hand, the script also stopped on the placed DEF with the routed netlist
(``355 placed cells are not in the netlist``), on a netlist without stage 5's
names (``stage registers found for [0, 1, 2, 3, 4, 6, ...], which is not a run
from 0``) and on a netlist with no cells.

Not checked
-----------

Logic that feeds only SRAM inputs or output ports has no stage by this rule
and is drawn grey. No placement constraint was tried. The picture and table are not part of ``make ci``.
