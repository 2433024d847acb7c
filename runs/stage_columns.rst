Pipeline stages on the layout
=============================

The plan's floorplan says that pixels flow from west to east in stage columns
and that the row of mean SRAMs sits above the columns of stages 8 to 11. We
coloured every standard cell of the layout by its pipeline stage to see how
far the placer keeps to that. The layout is the one built from commit 469b6ee
(routed DEF sha256 ``5fd8f4873f464e9f...``), placed and routed.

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
    python3 scripts/stage_picture.py --def build/9_route.def --netlist build/9_route.v \
        --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        --lef $lef/fakeram_256x128.lef --lef $lef/fakeram_256x64.lef \
        --png runs/stage_columns.png --title "sokcho_dm, routed: standard cells by pipeline stage"

Results
-------

Routed layout, with the placed layout's cell count and centroid beside it.
Positions are in um from the die's lower-left corner. The core spans x 1.08 to
201.96 and y 1.08 to 101.52.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Logic
     - Cells
     - Centroid x
     - Centroid y
     - 80% of cells in x
     - Placed cells
     - Placed centroid x
   * - 0
     - 40
     - 179
     - 219
     - 16.8
     - 15.6
     - 1.6 to 35.1
     - 83
     - 15.1
   * - 1
     - 163
     - 1,702
     - 1,865
     - 34.1
     - 20.4
     - 28.1 to 42.1
     - 1,866
     - 34.1
   * - 2
     - 76
     - 1,085
     - 1,161
     - 37.3
     - 31.3
     - 31.3 to 44.5
     - 1,162
     - 37.3
   * - 3
     - 200
     - 1,514
     - 1,714
     - 45.5
     - 48.4
     - 40.8 to 50.4
     - 1,723
     - 45.5
   * - 4
     - 76
     - 269
     - 345
     - 48.9
     - 51.9
     - 38.2 to 54.1
     - 337
     - 48.7
   * - 5
     - 58
     - 272
     - 330
     - 50.3
     - 67.9
     - 41.3 to 56.4
     - 330
     - 50.3
   * - 6
     - 106
     - 3,057
     - 3,163
     - 48.2
     - 85.3
     - 33.7 to 59.4
     - 3,168
     - 48.2
   * - 7
     - 40
     - 753
     - 793
     - 57.2
     - 83.1
     - 43.5 to 66.5
     - 793
     - 57.2
   * - 8
     - 209
     - 1,976
     - 2,185
     - 116.2
     - 60.5
     - 69.6 to 182.4
     - 2,233
     - 117.3
   * - 9
     - 94
     - 620
     - 714
     - 129.9
     - 50.6
     - 74.6 to 178.1
     - 721
     - 129.4
   * - 10
     - 90
     - 5,488
     - 5,578
     - 121.8
     - 31.4
     - 85.8 to 162.7
     - 5,578
     - 121.8
   * - 11
     - 134
     - 1,114
     - 1,248
     - 100.3
     - 71.9
     - 89.0 to 111.7
     - 1,249
     - 100.3
   * - 12
     - 55
     - 194
     - 249
     - 104.9
     - 69.3
     - 96.6 to 115.5
     - 257
     - 104.7
   * - 13
     - 133
     - 517
     - 650
     - 183.5
     - 48.4
     - 117.0 to 197.2
     - 658
     - 182.5
   * - 14
     - 45
     - 117
     - 162
     - 189.1
     - 43.9
     - 161.6 to 199.3
     - 162
     - 189.1
   * - 15
     - 39
     - 123
     - 162
     - 197.3
     - 38.7
     - 197.2 to 200.7
     - 162
     - 197.3

Of the 48,950 routed cells, 20,538 have a stage (20,482 of 42,941 when
placed). The clock trees and repair after placement add about 6,000 cells, and
the stages gain only 56 of them. The stages keep their places from placement
to routing, and no centroid moves by more than 1.7 um. The script also prints
the table by unit, and the lines quoted below come from it::

    Stage  Unit                             Cells  Centroid x  Centroid y  80% of cells in x
    s08    g_lane[0].u_lane.u_lms_to_ictcp   1102        73.6        84.8    67.6 to   79.1
    s08    u_detail.u_blur_window             882       177.1        34.8   170.3 to  185.0
    s09    u_detail.u_upsample                379       174.2        27.1   169.3 to  179.2
    s10    g_lane[0].u_lane.u_tone_map       5572       121.9        31.4    85.8 to  162.7
    s11    g_lane[0].u_lane.u_tone_map       1242       100.2        72.1    89.0 to  111.6
    s12    g_lane[0].u_lane.u_tone_map        243       104.4        70.1    96.7 to  114.7
    s13    g_lane[0].u_lane.u_ictcp_to_lms    588       190.4        49.1   190.5 to  197.5
    s13    g_lane[0].u_lane.u_tone_map         56       115.5        42.6   114.0 to  117.1

What the picture shows
----------------------

The stages do not form west-to-east columns. The pixel inputs are on the west
edge at y 11.7 to 15.5 um, and the lane climbs north from there in the west
third of the core. PQ decode, RGB to LMS and PQ encode (stages 1 to 7) stack
from south to north between x 28 and 67 um. Their centroids rise from y 20 to
85 um while x moves only from 34 to 57 um, and their 80% ranges overlap.
Within a stage each colour channel forms a cluster of its own.

From stage 8 on the lane runs east along the north edge. LMS to ICtCp (stages
8 and 9) sits at x 68 to 83 um, and the tone products and adds (stages 11 and
12) at x 89 to 115 um. Stages 13 to 15 (ICtCp to L'M'S') gather at the east
edge, with centroids at x 190 to 197 um, next to the outputs at y 33 to 42 um.
Between the tone map's stage 12 and stage 13 the pixel path jumps about 86 um
east. The blurred intensity makes the other long trip of the pixel path, from
the upsample at x 174 um back west to the tone map's stage 10.

The wide bars of stages 8, 9, 10 and 13 are not columns either. Stages 8 and 9
each hold the lane's LMS to ICtCp in the north-west and, 100 um further east,
the local detail's blur window (stage 8) or upsample (stage 9) at x 169 to 185
um. Stage 10 holds the curve read (64 to 1), which selects from the curve bank
flops, and the placer spread those banks over the centre and south of the
core, so the read multiplexer covers x 86 to 163 um. Stage 13 has 56 tone map
cells at x 116 um besides the cluster at the east edge.

The mean SRAM row spans x 115 to 202 um along the north edge, with its lower
edge at y 59.5 um. Under it lie the east half of the curve banks with the
stage 10 multiplexer, the blur window and upsample (stages 8 and 9 of the
local detail) and, at the east end, stages 13 to 15. The lane's stages 8 to 11
lie west of the row, and stage 12 ends where the row begins (x 115 um). So the
row sits above the local detail's stages 8 and 9 and the curve banks, and not
above the lane's stages 8 to 11.

Of the grey cells, 7,005 are flops without stage names (curve banks, register
copies, statistics, the curve fit and the local detail's window and capture
registers) and 5,345 are hold buffers that end at scan inputs.

Timing
------

The layout meets timing at SS, and the shape above does not cost the worst
path. The block's worst setup path (+31.3 ps, stage 8) runs from
``u_detail.u_position.phase_q[3]`` to
``u_detail.u_blur_window.left_s08_q[19]`` and its two flops and 16 logic cells
all lie in a box of 12 by 5 um (x 167 to 179 um), so it is set by logic depth
and not by distance. We read it with ``report_checks`` on the routed database
and its SPEF. The two long hops of the pixel path have room, since stage 13's
worst slack is +104.5 ps and stage 10's is +93.3 ps in the routed per-stage
table of the sign-off record.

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
and is drawn grey. The picture and table are not part of ``make ci``.
