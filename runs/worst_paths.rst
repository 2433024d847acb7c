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
     39.7     -   8     26  u_detail.u_position.phase_q[2] -> u_detail.u_blur_window.left_s08_q[16]/D
     42.3     -   8     25  u_detail.u_position.phase_q[2] -> u_detail.u_blur_window.left_s08_q[19]/D
     45.1     -   8     24  u_detail.u_position.phase_q[2] -> u_detail.u_blur_window.right_s08_q[19]/D
     47.3     -   8     26  u_detail.u_position.phase_q[2] -> u_detail.u_blur_window.left_s08_q[18]/D
     50.2     -   8     24  u_detail.u_position.phase_q[2] -> u_detail.u_blur_window.right_s08_q[18]/D

Per-stage worst slack (``make routed-slack``)::

    Stage  Endpoints  Worst setup slack (ps)  Behind the block's worst (ps)
        0        120                   240.1                          200.4
        1        489                    71.7                           32.0
        2        228                    55.1                           15.4
        3        600                    72.4                           32.7
        4        228                    99.6                           59.8
        5        174                   123.4                           83.7
        6        318                    91.0                           51.3
        7        120                    51.5                           11.8
        8        627                    39.7                           -0.0
        9        282                    60.1                           20.3
       10        270                   108.7                           69.0
       11        402                   115.9                           76.1
       12        165                    67.8                           28.0
       13        399                    90.7                           50.9
       14        135                    99.2                           59.5
       15        117                   115.2                           75.4

Stage 8 is the block's worst. Its path starts at the blur window's column
phase in the position counter, which an OR2 and an XOR2 decode and an INVx4
spreads to 23 tap multiplexers, about 125 ps before the first multiplexer.
The selected taps then go through an AO221 and OA21 mux tree and a
carry-save sum of FAx1 and MAJ cells (about 40 to 84 ps each) with a
carry-lookahead tail, 26 cells in all. The path stays inside the blur
window's cluster at the east end of the core, so logic depth is the limit,
not wire. The next steps to gain margin there would be a one-hot phase
register loaded one cycle earlier, which takes the decode out of the path
(an RTL change that needs its own reason), or SLVT on these 627 endpoints
through a setup margin in repair, since the block uses no SLVT against a cap
of 35%.

Stage 15 had the largest gap in the sign-off run before this work (104 ps).
Here stage 5 has it (83.7 ps), with stage 11 (76.1 ps) and stage 15
(75.4 ps) next. Stage 15's worst path is the last row sum of ICtCp to L'M'S':
a ripple carry through eleven FAx1 carry outputs (about 41 ps each at SS),
then the clamp, whose AO21 drives eight saturation multiplexers. Stage 5 is
the PQ encode's leading-one detection and normalization, a five-level shift
behind an AND4 and AND5 zero test. Both are short because the stage holds
only that step. They could take work from a neighbour (stage 14's row
products, or stage 6's table read), which is again an RTL change. Their
slack does not limit the clock, and all stages stay within the 120 ps
spread.

Hold at FF
----------

Functional and shift mode give the same worst endpoints, since the flow's
functional constraint leaves ``scan_en`` free::

    Slack  Cells  Startpoint -> endpoint
      8.5      4  cfg_wdata[3] -> u_port.request_wdata_q[3]/D
      9.1      4  cfg_wdata[25] -> u_port.request_wdata_q[25]/D
      9.1      4  cfg_wdata[7] -> u_port.request_wdata_q[7]/D
      9.3      4  cfg_wdata[22] -> u_port.request_wdata_q[22]/D
      9.3      4  cfg_addr[7] -> u_port.request_addr_q[7]/D

These are register port inputs with a 0 ps minimum input delay, each behind
its port buffer and one hold cell, repaired to the 6 ps margin. With the
scan chains in leaf order, no scan link is among the worst hold paths any
more. Sign-off's own hold figures at SS, TT and FF are in the whole sign-off
run's record.
