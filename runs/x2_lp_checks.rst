Release 4.0: clock gate checks and the lock-step bench
======================================================

Release 4.0 (``sokcho_dm_x2_lp``) is release 2.1's two-lane design with clock
gates added, and in functional mode every port must behave as release 2.1's,
cycle for cycle. The patch gates the clock of each of the five SRAM macros by
the wrapper's registered chip enable and puts nine register groups behind gates
of their own. The seven gates of the register file, the register port, the
curve banks and the fit engine were there in both releases. This record is of
the checks that hold the gates and the ports to release 2.1, run at commit
2877e5c on the base's own build folder.

What the checks do
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Where it runs
     - What fails
   * - SRAM clock checker (``x2lp/sram_clock_check.sv``), bound into
       ``fakeram_256x64`` and ``fakeram_256x128``
     - ``make lp-bench``, and sign-off's bench, gate-level runs and mutant runs
     - a pclk cycle after the pixel reset in which a macro's clock pin does not
       rise exactly once with ``ce_in`` high at the rising edge, or rises with
       ``ce_in`` low
   * - Lock-step comparison (``x2lp/lockstep.sv``), bound into ``sokcho_dm_x2``
     - ``make lp-bench`` only
     - any output port that differs from release 2.1's copy at a rising or
       falling edge of pclk or cfg_clk, once the synchronized resets of both
       copies have been high at a rising edge of their clock
   * - Lock-step gate check, 16 gates
     - ``make lp-bench`` only
     - a functional cycle in which a gate's clock does not rise exactly when
       release 2.1's load condition of the same registers was high at the
       rising edge

The reference is release 2.1's patched copy with every module renamed
``r21_NAME`` (``x2lp/prefix_modules.py``, ``make lp-reference``: 27 modules, 47
instantiations). The copy stops if a name of the design is left in the code,
and ``make lp-reference-fails`` shows it refusing a top whose register port
instance has a comment between its module and instance names. The bench's copy
of the reference also renames the SRAM models to ``r21_fakeram_*``, because a
bind may not reach below a bound instance, and the simulator refuses the SRAM
checker's bind into macros that sit below the lock-step module.

Sign-off's bench and the SRAM checker
-------------------------------------

The design description first put the SRAM checker into sign-off's bench files.
Sign-off's design check failed on that::

    fail bench/inside: 4 places where the bench reaches inside the design:
    x2lp/sram_clock_check.sv:56 dut.scan_en, x2lp/sram_clock_check.sv:70 dut.scan_en,
    x2lp/sram_clock_check.sv:94 bind fakeram_256x64, x2lp/sram_clock_check.sv:99 bind fakeram_256x128

We moved the checker into the macro models' file list of
``signoff/sokcho_dm_x2_lp.toml``, and the design description no longer adds
it to the bench. The checker first read ``pclk``, ``prst_n`` and ``scan_en``
by an upward name (``sokcho_dm_x2.pclk``), which resolves at RTL, in the
flattened copy of the mutant runs and on the synthesized netlist. Sign-off's
macro check, however, builds the models alone, where no top exists, and
failed on that name (``Can't find definition of scope/variable:
'sokcho_dm_x2'``). At 0c2c93f a probe bound into the top copies the three
pins into a package that the checker reads. The copy is made by an
event-driven process, since Verilator woke no process on a package variable
that ``always_comb`` wrote, and sign-off's bench then judged no cycle. With
that checker, sign-off's ``design``, ``macros``, ``bench``, ``gatesim``,
``coverage`` and ``mutants`` checks passed on the base's layout, each run
printing its five macro lines (workload: ``52695 cycles judged, 5040
enabled, 5040 macro clock edges, 0 failed`` for the block sums). Verilator
5.046 ignores a bind whose target module is absent without a word, so every
run must print one line per macro, and ``make lp-bench`` fails a run that
lacks one.

Results
-------

``make lp-bench`` passed all 12 runs in 23 s together. The
lock-step comparison of each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Edges compared
     - pclk cycles
     - cfg_clk cycles
   * - workload
     - 124,080
     - 52,693
     - 9,368
   * - regport
     - 105,162
     - 44,659
     - 7,940
   * - reset_pixel
     - 71,217
     - 30,244
     - 5,377
   * - reset_config
     - 63,612
     - 27,014
     - 4,803
   * - readback
     - 55,325
     - 23,495
     - 4,177
   * - overrun
     - 41,048
     - 17,432
     - 3,099
   * - gaps
     - 41,961
     - 17,820
     - 3,168
   * - geometry
     - 42,067
     - 17,865
     - 3,176
   * - extremes
     - 159,595
     - 67,775
     - 12,050
   * - irq_enable
     - 504,922
     - 214,423
     - 38,124
   * - irq_reset
     - 164,722
     - 69,952
     - 12,437
   * - two_lanes
     - 360,417
     - 153,057
     - 27,213

Every run ended with ``no difference`` and 16 gate lines with no failure. The
workload run's gate lines::

    lock-step gate u_detail.u_block_sums.u_cg_read     52712 cycles judged  loads  2520  gated  2520  failed 0
    lock-step gate u_detail.u_blur_window.u_cg_second  52712 cycles judged  loads    80  gated    80  failed 0
    lock-step gate u_stats.u_cg_min                    52712 cycles judged  loads     8  gated     8  failed 0
    lock-step gate u_port.u_cg_request                  9368 cycles judged  loads    82  gated    82  failed 0
    lock-step gate u_curve.u_cg_bank0                  52712 cycles judged  loads    87  gated    87  failed 0

and its SRAM lines, for example::

    sram clock sokcho_dm_x2_tb.dut.u_detail.u_sum_ram.u_macro.sram_clock_check: 52694 cycles judged, 5040 enabled, 5040 macro clock edges, 0 failed

Damaged copies
--------------

``make lp-bench-fails`` runs eight damaged copies of the base's RTL through the
workload run and then through the locked bench alone (the bench without any of
our checkers). Every copy failed on its checker's message:

.. list-table::
   :header-rows: 1

   * - Damage
     - Checker's first message
     - Locked bench alone
   * - ``m_axis_tdata`` bit 0 inverted in pclk cycle 3,000
     - ``lock-step: m_axis_tdata is f3eeafe39f37ea9e32, release 2.1 gives f3eeafe39f37ea9e33``
     - fails (beat 2765)
   * - ``cfg_rdata`` bit 0 inverted in pclk cycle 3,000
     - ``lock-step: cfg_rdata is 1, release 2.1 gives 0``
     - passes
   * - sum SRAM gate's enable one cycle late
     - ``macro clock did not rise in a pclk cycle whose ce_in was 1``
     - fails (unknown pixels)
   * - mean SRAM gates' test pin tied high
     - ``macro clock rose in a pclk cycle whose ce_in was 0``
     - passes
   * - ``u_cg_read`` enable one cycle late
     - ``gated clock did not rise in a cycle in which release 2.1 loads``
     - passes
   * - ``u_cg_min`` test pin tied high
     - ``gated clock rose in a cycle in which release 2.1 does not load``
     - fails (read of 0x040)
   * - ``u_cg_bank0`` enable one cycle late
     - ``gated clock did not rise in a cycle in which release 2.1 loads``
     - passes
   * - ``u_cg_bank0`` test pin tied high
     - ``gated clock rose in a cycle in which release 2.1 does not load``
     - passes

A run of the locked bench alone also fails ``make lp-bench``'s count of the
checkers' lines (``0 comparisons, 0 of 16 gates and 0 of 5 macros passed``).
The two SRAM copies were also built by hand with sign-off's own Verilator
command from the bench step, with the damaged wrapper in place of the patched
one. Both failed the workload run on the checker's assertion, for example::

    %Error: sram_clock_check.sv:33: Assertion failed in sokcho_dm_x2_tb.dut.u_detail.u_mean_ram_0.u_macro.sram_clock_check.report:
    ... macro clock rose in a pclk cycle whose ce_in was 0 (cycle 1 after the pixel reset)

Sign-off's function checks
--------------------------

``make lp-function THREADS=4`` ran lock, design, bench, coverage and mutants in
11 minutes, and every check passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 649 s
            note: survivor 19 (all): .../x2_lp/src/rtl/clock_gate.v:9: u_detail.u_block_sums.u_cg_done_0.scan_en
            stuck at 1 at pin SE of u_curve.u_cg_bank0.u_icg

The unmutated flattened run printed the five SRAM lines, so the checker is in
every mutant run. Against release 2.1's sign-off (``sokcho_dm_x2_eco1``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 4.0
   * - Line coverage
     - 99.747 % (790 of 792)
     - 99.747 % (789 of 791)
   * - Branch coverage
     - 98.815 % (417 of 422)
     - 98.765 % (400 of 405)
   * - Mutants over all modules
     - 29 of 30
     - 29 of 30
   * - Control mutants
     - 20 of 20
     - 20 of 20

The mutants that touch a clock gate, out of the 50 drawn:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
     - Our check that kills it
   * - 19 (all)
     - the net at pin SE of ``u_curve.u_cg_bank0.u_icg`` stuck at 1
     - survived (as in release 2.1, mutant 17)
     - lock-step gate check: the damaged copy ``lp_bank0_test`` ties the same
       pin high and fails with ``gated clock rose in a cycle in which release
       2.1 does not load``
   * - 97 (control)
     - ``beat_min < min_q`` stuck at 0 in ``u_stats.min_load``, the enable of
       ``u_cg_min``
     - caught by overrun
     - (caught)
   * - 99 (control)
     - ``write_enable`` inverted in ``u_curve.bank0_enable``, the enable of
       ``u_cg_bank0``
     - caught by overrun
     - (caught)

No mutant was drawn on an SRAM gate, on a gated clock net or on any other test
pin. Mutant 108 inverts the per-entry write condition of ``bank1_q``, which
sits below ``u_cg_bank1``'s clock but is not the gate's enable, and was caught.

Netlist
-------

We synthesized the base (``make lp-synth``, 56,621 cells) and ran sign-off's
gate-level check on that netlist alone (``signoff run ... --only gatesim``).
All 12 runs passed from the three random starts and from all ones, and each
printed its five SRAM lines, with the flattened names::

    sram clock sokcho_dm_x2_tb.dut.u_u_detail.u_mean_ram_0.u_macro.sram_clock_check: 52695 cycles judged, 2520 enabled, 2520 macro clock edges, 0 failed

The check's final netlist item failed for want of a layout in this build folder
(``there is no file build/x2_lp/final/sokcho_dm_x2.def``).

Not run
-------

The gate-level runs on the final netlist were not run, since this build folder
has no layout. The lock-step bench runs in the project's simulator only, not
in Verilator, and sign-off does not run it. The gates are checked in functional
mode only: every bench run holds ``scan_en`` low, so no cycle in scan mode was
judged.
