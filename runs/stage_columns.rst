Pipeline stages on the layout
=============================

The plan's floorplan said that pixels flow from west to east in stage columns
and that the row of mean SRAMs sits above the columns of stages 8 to 11. We
coloured every standard cell of the routed layout by its pipeline stage to see
how far the placer keeps to that. The layout is the one that the whole
sign-off run of the closure work read (the run table names its commit). Its
placement is the same as that of the earlier sign-off runs, since synthesis
and placement did not change.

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
    s00           40    180    220        17.5        15.7     1.6 to   35.0
    s01          163   1702   1865        34.1        20.4    28.2 to   42.0
    s02           76   1084   1160        37.3        31.3    31.3 to   44.4
    s03          200   1506   1706        45.4        48.4    40.9 to   50.1
    s04           76    261    337        48.7        52.1    38.2 to   54.0
    s05           58    273    331        50.3        67.9    41.4 to   56.4
    s06          106   3060   3166        48.3        85.3    33.8 to   59.3
    s07           40    753    793        57.2        83.1    43.4 to   66.5
    s08          209   1980   2189       116.2        60.5    69.6 to  182.6
    s09           94    618    712       129.9        50.6    74.8 to  178.1
    s10           90   5498   5588       121.7        31.5    85.6 to  162.6
    s11          134   1115   1249       100.3        71.9    89.0 to  111.7
    s12           55    189    244       105.1        69.1    96.7 to  115.6
    s13          133    510    643       183.8        48.3   117.0 to  197.0
    s14           45    117    162       189.1        43.9   161.6 to  199.2
    s15           39    123    162       197.4        38.6   197.3 to  200.5

Of the 43,963 placed cells, 20,527 have a stage. The script also prints the
table by unit, and the lines quoted below come from it::

    Stage  Unit                             Cells  Centroid x  Centroid y  80% of cells in x
    s08    g_lane[0].u_lane.u_lms_to_ictcp   1103        73.6        84.8    67.7 to   79.1
    s08    u_detail.u_blur_window             882       177.2        34.9   170.4 to  185.1
    s08    u_detail.u_position                196        83.4        40.1    74.8 to   81.4
    s09    u_detail.u_upsample                378       174.2        27.1   169.5 to  179.0
    s09    g_lane[0].u_lane.u_lms_to_ictcp    209        78.6        83.2    69.5 to   82.7
    s10    g_lane[0].u_lane.u_tone_map       5582       121.7        31.5    85.6 to  162.6
    s11    g_lane[0].u_lane.u_tone_map       1242       100.2        72.1    89.1 to  111.7
    s12    g_lane[0].u_lane.u_tone_map        238       104.6        69.9    96.8 to  114.8
    s13    g_lane[0].u_lane.u_tone_map         56       115.5        42.5   113.9 to  116.9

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
edge, with centroids at x 184 to 197 um, next to the outputs at y 33 to 42 um.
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

Most grey cells are flops without stage names (curve banks, register copies,
statistics, the curve fit and the local detail's window and capture
registers) and their logic.

Timing
------

The layout meets timing, and the shape above does not limit it. The worst
setup path (stage 8, from ``u_detail.u_position.phase_q[2]`` to the blur
window's ``left_s08_q[16]``) stays inside the blur window's cluster at the east
end, so it is set by logic depth and not by distance (see the worst-path
record). The two long trips of the pixel path have room: stage 13's worst
slack is +90.7 ps and stage 10's +108.7 ps. A region or guide would gain no
timing here, so no placement constraint was added, and the plan's wording was
corrected instead.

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
