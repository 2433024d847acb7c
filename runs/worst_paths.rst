Worst paths of the routed block
===============================

``make worst-paths`` times the routed database of the last stage with its
extracted parasitics, one corner a session: setup at SS in functional mode,
and hold at FF in functional and shift mode. It lists the ten worst endpoints
of each clock group with the pipeline stage of both ends, and the worst path
of stages 5, 8 and 15 in full. The figures below come from the layout that
the whole sign-off run of this change read (see the run table).

Setup at SS, functional mode
----------------------------

Five worst endpoints (stage ``-`` is logic without a stage number in its
register names, here the local-detail position counter)::

    Slack  From  To  Cells  Startpoint -> endpoint
     61.5     -   8     29  u_detail.u_position.phase_q[3] -> u_detail.u_blur_window.right_s08_q[19]/D
     62.1     -   8     24  u_detail.u_position.phase_q[2] -> u_detail.u_blur_window.left_s08_q[19]/D
     63.1     1   2     26  u_decode_b.single_s01_q[1] -> u_decode_b.linear_s02_q[20]/D
     63.5     -   8     29  u_detail.u_position.phase_q[3] -> u_detail.u_blur_window.right_s08_q[14]/D
     64.6     -   8     25  u_detail.u_position.phase_q[2] -> u_detail.u_blur_window.left_s08_q[18]/D

Per-stage worst slack (``make routed-slack``)::

    Stage  Endpoints  Worst setup slack (ps)  Behind the block's worst (ps)
        0        120                   277.5                          216.0
        1        489                    86.3                           24.7
        2        228                    63.1                            1.6
        3        600                    74.2                           12.7
        4        228                    89.6                           28.0
        5        174                   161.4                           99.9
        6        318                    95.4                           33.9
        7        120                    82.1                           20.6
        8        627                    61.5                           -0.0
        9        282                    76.8                           15.2
       10        270                   105.5                           44.0
       11        402                    91.2                           29.7
       12        165                    98.7                           37.2
       13        399                   126.9                           65.4
       14        135                    85.3                           23.8
       15        117                   152.5                           91.0

Stage 8 is the block's worst. Its path starts at the blur window's column
phase, which an XOR and a NOR decode and an INVx6 spreads to 25 tap
multiplexers (about 115 ps before the first multiplexer). The selected taps
then go through an AO332 and AO22 mux tree and a carry-save sum with one FAx1
and a carry-lookahead tail, 29 cells in all, inside a box of about 12 x 5 um.
Wire is not the limit: logic depth is. The next steps to gain margin there
would be a one-hot phase register loaded one cycle earlier, which removes
the decode from the path (an RTL change that needs its own reason), or SLVT
on these 627 endpoints by a setup margin in repair, since the block uses no
SLVT at all against a cap of 35%.

Stage 15 was the largest gap before this change and is now second to
stage 5. Its worst path is the last row sum of ICtCp to LMS: a ripple carry
through eleven FAx1 carry outputs (about 38 ps each at SS), then the clamp,
whose AND3 drives 13 saturation multiplexers. It is short because the stage
does only the final add and clamp. Stage 5 is the PQ encode's leading-one
detection and normalization, a five-level shift that is fast by itself. Both
stages could take work from their neighbours (stage 14's row products, or
stage 6's table read), which is again an RTL change. Their slack does not
limit the clock, and both stay within the 120 ps spread.

Hold at FF
----------

Functional and shift mode give the same ten worst endpoints, since the flow's
functional constraint leaves ``scan_en`` free and the worst hold paths are
scan links::

    Slack  Cells  Startpoint -> endpoint
     11.2      7  u_curve.bank0_q[165]/QN -> u_curve.bank0_q[148]/SI
     11.4      7  u_registers.curve_readback_q[56]/QN -> u_registers.curve_readback_q[32]/SI
     11.5      7  u_registers.curve_readback_q[34]/QN -> u_registers.curve_readback_q[22]/SI
     11.6      7  u_curve.bank0_q[992]/QN -> u_curve.bank0_q[1016]/SI
     11.7      7  u_curve.bank0_q[904]/QN -> u_curve.bank0_q[880]/SI

Each is a link between two leaves that took one hold cell. Sign-off's own
hold figures at SS, TT and FF are in the whole sign-off run's record.
