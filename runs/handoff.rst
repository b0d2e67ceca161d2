Hand-off views
==============

``make handoff`` at commit e5659e2 built and checked the views of both levels:
the base in ``build/ptk/handoff`` and the wall-margin revision in
``build/eco/handoff``. The routed files were those that the whole sign-off runs
judged (``build/signoff-full`` of commit bdd4a1a for the base,
``build/signoff-eco`` of commit 658f77e for the revision), since the hashes of
``route.def`` recorded in their ``report.json`` equal the build folders' own.
The layout was not rebuilt. Both levels took 2 min 24 s on 4 threads, and every
view check passed.

Extraction rules
----------------

An earlier version of this record stated that the kit's extraction rules read
three times the flow's wire capacitance, and that the views therefore took the
flow's rules at every corner. That statement was wrong. The flow's
``rcx_patterns.rules`` is byte for byte the kit's nominal OpenRCX file
(``IHP_rcx_patterns.rules``), which is also the file that the sign-off
extraction reads. The sets that read about three times the capacitance are the
kit's other OpenRCX files, ``ihp-sg13g2.min.magic.rules``, ``.nom.`` and
``.max.``, which the kit's own LibreLane set-up leaves commented out and which
the flow's extraction does not use. One OpenRCX run of the ``nom`` set on the
base's routed DEF, a single session outside ``make`` whose script is not kept,
read 1,510 pF of wire capacitance against 585 pF with the nominal file.

The first views had a second fault. They were extracted with the layout
tool's own extractor and one model for every corner, so the three SPEF files
carried the same wires. That extractor also differs from the sign-off's. It
annotated 59,127 nets, and the slow view read +0.81 ns of setup slack, against
+0.724 ns at sign-off.

Cause and fix
-------------

The sign-off script in ``build/signoff-full/parasitics`` extracts once with the
nominal file, in OpenROAD, from the routed DEF. Each cut layer has the
technology LEF's resistance per cut (``Cont`` 22 ohm, ``Via1`` to ``Via4``
20 ohm, ``TopVia1`` 4 ohm, ``TopVia2`` 2.2 ohm). The corners are written from
that one extraction, with ``*C_UNIT`` set to 1.12 PF at the slow corner, 1 PF
at the typical and 0.88 PF at the fast, and resistance left nominal. Its
timing runs (``timing/func/*/sta.tcl``) read the flow platform's cell Liberty of
the corner, the kit's memory views (the -55 C ones at the fast corner) and
``constraints/func.sdc``.

``flow/handoff_extract.tcl`` now extracts each corner in an OpenROAD session
of its own from ``route.def`` on fresh LEF views. Those carry the per-cut
resistances above, whereas the layout database holds the 2 ohm that the flow's
``set_layer_rc`` sets for ``Via1`` to ``Via4``. The script scales ground and
coupling capacitance by 1.12, 1.0 or 0.88 with ``adjust_rc`` and writes the
corner's SPEF. ``flow/handoff_timing.tcl`` then reads that SPEF with the same
cell and memory Liberty as the sign-off, times the block and writes the model,
again one corner a session.

Each typical SPEF equals the sign-off's typical file byte for byte, apart from
the ``*DATE`` line. In the slow and fast files every net has the sign-off's
resistance, and its capacitance agrees within 0.001%, which is the rounding of
the written digits.

.. list-table:: Wire capacitance by corner (``spef_corners``)
   :header-rows: 1

   * - level
     - nets
     - fast
     - typical
     - slow
   * - base
     - 58,733
     - 515.04 pF
     - 585.27 pF
     - 655.50 pF
   * - revision
     - 58,856
     - 517.03 pF
     - 587.54 pF
     - 658.04 pF

Results
-------

The view columns are the worst slack in the session that writes each view, in
``build/ptk/handoff/timing_CORNER.log`` and ``build/eco/handoff/timing_CORNER.log``.
The sign-off columns are the ``func`` figures of ``report.json`` in the two run
folders named above.

.. list-table:: Worst slack in ``func`` (ns)
   :header-rows: 1

   * - level, corner
     - view setup
     - sign-off setup
     - view hold
     - sign-off hold
   * - base, slow
     - +0.7242
     - +0.7241
     - +0.2492
     - +0.2489
   * - base, typical
     - +1.9687
     - +1.9481
     - +0.1407
     - +0.1405
   * - base, fast
     - +2.2638
     - +2.2525
     - +0.0604
     - +0.0604
   * - revision, slow
     - +0.5288
     - +0.5297
     - +0.2492
     - +0.2489
   * - revision, typical
     - +1.8869
     - +1.8869
     - +0.1406
     - +0.1405
   * - revision, fast
     - +2.2637
     - +2.2525
     - +0.0604
     - +0.0604

The slow view's setup and the fast view's hold agree with the sign-off's
within 1 ps on both levels, on the same paths. The slow setup path is the
association loop (``u_tracker.valid[7]`` to ``u_tracker.claimed[19]`` on the
base, ``u_tracker.claimed[0]`` to ``u_tracker.valid[21]`` in the revision), and
the fast hold path runs from ``u_labeler.s2_survivor[5]`` into the label
table's memory on both. At the typical and fast corners of the base, and
the fast corner of the revision, the worst setup path starts at the input
``s_axis_tuser``. The views' constraints leave out the port drivers, so that
path reads 11 to 21 ps better there. The same sessions with the full
``ptk.sdc``, run once outside ``make`` with no script kept, read +1.9482 and +2.2525 ns on the base and +2.2525 ns
at the revision's fast corner.

Against the first views, made before this change:

.. list-table:: Base views, worst slack (ns)
   :header-rows: 1

   * - corner
     - first views, setup / hold
     - now, setup / hold
   * - slow
     - +0.81 / +0.16
     - +0.7242 / +0.2492
   * - typical
     - +1.75 / +0.11
     - +1.9687 / +0.1407
   * - fast
     - +2.07 / +0.08
     - +2.2638 / +0.0604

The first views also read the kit's cell Liberty in
``libs.ref/sg13g2_stdcell`` (revision 0.1.4), which the flow's own stages
read. The sign-off reads the flow platform's copy (revision 0.1.3). With the
new SPEF files and the kit's copy, the same sessions read +0.574 ns of setup
at the slow corner and +0.048 ns of hold at the fast one. The views follow the
sign-off, and the difference between the two Liberty revisions stays open.

View check
----------

``spef_corners`` adds the ``*D_NET`` totals of each SPEF, counts its
``*C_UNIT`` and fails unless each slower corner carries more than 1% more wire
capacitance than the next faster one. With the slow SPEF copied in place of
the fast one, as the first views were in effect, it fails:

.. code-block:: text

   FAIL spef_corners: wire capacitance fast_1p32V_m40C 655.50 pF, typ_1p20V_25C 585.27 pF, slow_1p08V_125C 655.50 pF; 3 files, each slower corner must carry more than 1% more

The revision's abstract equals the base's (``lef_base``, 2,690 lines), and the
check fails when the spoilt abstract of ``tests/cases/handoff_bad_lef.sed`` is
compared with the base's.

Supply pins in the abstract
---------------------------

The abstract closes every layer in use over the die, TopMetal1 included, so
its obstruction covered the 64 ``VDD`` and ``VSS`` straps, and
``lef_supply_open`` failed on that file. ``scripts/handoff_lef.py`` rewrites
the TopMetal1 obstruction as 193 boxes outside the straps, kept 1.64 um from
them, and the check passes on both levels.

In the whole run from a clean checkout
--------------------------------------

``make signoff`` on commit cdc009d ends with ``make handoff`` on the layouts
that its two sign-off runs judged, the revision's after its chains were
balanced (``runs/signoff.rst``). Every view check of both levels passed, and
each was seen to fail on its spoilt input. The slow views read +0.7242 ns
(base) and +0.5288 ns (revision) of setup slack against sign-off's +0.7241 and
+0.5297 ns, and the fast views +0.0604 ns of hold slack on both levels against
sign-off's +0.0604 ns. The revision's SPEF files carry 659.13, 588.51 and
517.89 pF of wire capacitance at the slow, typical and fast corners.

Read-back of the timing models
------------------------------

``make handoff`` at commit 5219449 read the abstract and the three timing
models of each level back and compared them with the routed block timed flat
(``doc/flow.rst`` gives the method and its items). The layouts were those that
``make gds`` and ``make eco-gds`` rebuilt at be9e45c, and the view sessions
read the same worst slacks as above (+0.7242 and +0.5288 ns of slow setup,
+0.0604 ns of fast hold). Every read-back item passed on both levels, and each
was seen to fail on its spoilt input. The whole ``make handoff``, with both
hand-off folders removed beforehand, took 3 min 52 s on four threads, against
2 min 12 s for the same command with the ``handoff.mk`` of be9e45c.

.. list-table:: Model against flat timing, each level (slack through the model minus flat slack)
   :header-rows: 1

   * - corner
     - port paths, setup / hold
     - worst setup difference
     - worst hold difference
     - worst without ``scan_in[8]``
   * - slow
     - 355 / 352
     - -48.0 ps at ``scan_in[8]``
     - +42.7 ps at ``scan_in[8]``
     - -7.4 ps at ``m_axis_tdata[48]``
   * - typical
     - 355 / 352
     - -39.4 ps at ``scan_in[8]``
     - +35.1 ps at ``scan_in[8]``
     - -6.0 ps at ``m_axis_tdata[33]``
   * - fast
     - 355 / 352
     - -28.5 ps at ``scan_in[8]``
     - +25.3 ps at ``scan_in[8]``
     - -4.9 ps at ``scan_out[2]``

The bound is 85.0 ps on ``clk_core`` and 166.7 ps on ``clk_fabric``. The base
and the revision gave the same figures to 0.1 ps. The 707 port paths of a
corner, 2,121 for each level, cover 178 ports. The ports without any (``ahb_haddr[1:0]``,
``ahb_hsize[2:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31]``, ``scan_en`` and
``scan_mode``) have no timed path in function in either session. The slacks
themselves are not the port budgets' slacks, because both sides count the
budgets from the clock's edge at the port. The inputs therefore read about one
insertion delay worse than at sign-off, and the reset release into
``clk_fabric`` reads -0.97 ns without its bound.

.. code-block:: text

   PASS readback_slack_slow_1p08V_125C: setup worst -48.0 ps at scan_in[8] (rise data, clk_fabric); hold worst +42.7 ps at scan_in[8] (rise data, clk_fabric); bounds clk_core 85.0 ps, clk_fabric 166.7 ps
   PASS readback_driver_slow_1p08V_125C: clk_core: driver 58.2 ps at the model's clock pin, median shift of its 4 path sets at most -7.0 ps (outputs, setup); clk_fabric: driver 52.9 ps at the model's clock pin, median shift of its 4 path sets at most -4.9 ps (outputs, setup)
   note slow_1p08V_125C: with the model's instance taken out of the cell derate, worst difference +160.1 ps at scan_out[8] (hold, clk_fabric)

Clock-to-output arcs without derates
------------------------------------

The first comparison, in sessions outside ``make`` whose scripts are not kept,
applied the port budgets at the wrapper without ``set_timing_derate`` and kept
the reset bound on both sides. At the slow corner of the base every output path
of ``clk_core`` read 105 to 142 ps better at setup and 117 to 154 ps better at
hold through the model, beyond the bound, while the inputs other than
``scan_in[8]`` and the resets agreed within 8.3 ps. The reset pins differed by
up to 1.46 ns, the clock tree's insertion, which led to leaving their bound
out on both sides. The same flat session with every derate at 1 agreed with the
model's outputs within 7 ps. The model's
clock-to-output arcs are therefore nominal, and its early and late groups
differ by about 1 ps. Its setup and hold arcs carry the block's 5% derates.
With the cell derate of ``ptk.sdc`` applied to the model's instance as well, as
a chip applies its own to every cell, all port paths agreed within the figures
above. A copy of the model with the clock-to-output arcs scaled by 1.05 and
0.95 and the instance left out of the derate gave the same slacks to 0.1 ps.

The views were left as they are. A chip that applies its 5% cell derate to the
block's instances times them correctly, and one that leaves the block out reads
its outputs up to 160 ps optimistic at the slow corner (the note above). The
rule is stated in ``doc/integration.rst``.

.. list-table:: Base, slow corner, worst difference (ps)
   :header-rows: 1

   * - wrapper constraints
     - ``clk_core`` outputs, setup / hold
     - inputs but ``scan_in[8]`` and the resets, setup / hold
   * - without derates
     - +141.7 / +153.5
     - +8.3 / -3.0
   * - derates of ``ptk.sdc`` on every cell
     - -7.4 / +5.4
     - +5.3 / -5.9

Port drivers
------------

The wrapper's four-strength driver delays each clock by 22 to 58 ps at the
model's clock pin, depending on corner. If the model counted the same driver,
every path of the clock would move by about that much. The median shift of
each clock's input and output paths stayed within 7.0 ps at every corner. A
model written in a single session outside ``make`` from the full ``ptk.sdc``,
port drivers included, was the same file byte for byte as the one from
``ptk_model.sdc``. The copy of ``tests/cases/handoff_driver_twice.py``, with
55 ps added to the clock path of ``clk_core``, passed the slack bound (worst
-65.2 ps against 85.0 ps) and failed the driver item:

.. code-block:: text

   FAIL readback_driver_slow_1p08V_125C: clk_core: driver 58.2 ps at the model's clock pin, median shift of its 4 path sets at most -64.8 ps (outputs, setup); ...

The scaled arc of ``tests/cases/handoff_bad_arc.py`` failed the bound on both
edges of ``m_axis_tvalid``:

.. code-block:: text

   FAIL readback_slack_slow_1p08V_125C: 2 of 707 port paths beyond the bound, worst -493.4 ps at max output m_axis_tvalid rise clk_core rise (flat 1.9675 ns, model 1.4741 ns, bound 85.0 ps)

``scan_in[8]``
--------------

The largest difference at every corner is on ``scan_in[8]``. Its port net
carries 0.206 pF, as it runs far from the pin to its first buffer. The model
gives this as the pin's capacitance, so the wrapper's driver sees all of it
(0.254 ns at the slow corner), whereas flat timing sees it behind the wire's
resistance (0.203 ns). Setup through the model is 48 ps pessimistic and hold
43 ps optimistic at the slow corner, and 29 and 25 ps at the fast one. The
view cannot carry the wire's resistance, so this stays as a weakness of the
model. No other port differs by more than 7.4 ps.

Levels
------

Each level's constraints now read one core period (``set core_period`` in
``constraints/period_LEVEL.sdc``). ``make handoff`` writes ``ptk.sdc`` from
the level's ``constraints/LEVEL_func.sdc``, with the period and its halves as
numbers. At commit 338c605, ``make handoff`` on the released layouts of both
levels passed every item, and each was seen to fail on its spoilt input,
``tests/cases/handoff_unevaluated.sdc`` included:

.. code-block:: text

   FAIL sdc_variable: line 2 reads $fabric_period, which no earlier line sets: set_max_delay $fabric_period -from ...
   FAIL sdc_expression: line 3 keeps an expression that is not plain arithmetic: set_max_delay [expr {min(7.5, 8.0)}] -from ...

The base's ``ptk.sdc`` carries the same 55 command lines as release 1.1's, and
its abstract and three timing models are the same files byte for byte. The
file is not byte-identical. Four comments differ, because the constraints'
own comments now speak of the level's period: the clock and scan headings and
the loop's reason name the core period, and ``crossings.sdc`` opens with one
comment line and a blank line. The revision's views gave the figures of
release 1.1 again (slow setup +0.5288 ns, fast hold +0.0604 ns).

The first routed layout of the 133.3 MHz grade (``route.def`` with sha256
``80b810e0df4c9f2a...``) was then given views with ``make LEVEL=ptk_133
handoff-check-ptk`` at the same commit, in 1 min 11 s on four threads. Its
revision had no layout, so its views were not made.
Every view and read-back item passed, and every failing case failed. Its
``ptk.sdc`` holds 7.5 ns for the clock and the four crossing bounds and
3.75 ns for the scan ports and the loop bound, wherever the base's holds 8.5
and 4.25 ns. The only other difference is the period in the crossings'
opening comment. The read-back's bound on ``clk_core`` is 75.0 ps, which is 1%
of 7.5 ns. The layout was not closed at the slow corner (-0.0147 ns of setup in
the view's session), which the views report but do not judge.

.. list-table:: Grade, model against flat timing (slack through the model minus flat slack)
   :header-rows: 1

   * - corner
     - view setup / hold (ns)
     - worst setup difference
     - worst hold difference
     - worst on ``clk_core``, setup / hold
   * - slow
     - -0.0147 / +0.1844
     - -63.9 ps at ``scan_in[8]``
     - +57.3 ps at ``scan_in[8]``
     - -6.5 / -5.1 ps
   * - typical
     - +1.1719 / +0.0935
     - -49.0 ps at ``scan_in[8]``
     - +43.9 ps at ``scan_in[8]``
     - -4.9 / -4.2 ps
   * - fast
     - +1.3832 / +0.0566
     - -33.3 ps at ``scan_in[8]``
     - +29.8 ps at ``scan_in[8]``
     - -3.9 / -3.3 ps

Each corner has 707 port paths (355 setup, 352 hold) on 178 ports, as in
the base. ``scan_in[8]`` shows 0.2185 pF in the grade's slow model against
0.2057 pF in the base's, and its difference grows with it. The bound on
``clk_fabric`` stays 166.7 ps.

The grade's abstract against the released one
---------------------------------------------

The grade must take the released grade's place in the chip.
``make LEVEL=ptk_133 handoff-grade`` at commit 338c605 compared the grade's
abstract with ``build/ptk/handoff/ptk.lef``. The failing cases failed as
intended, and the comparison failed:

.. code-block:: text

   FAIL lef_grade_pins: 1 of 191 pins differ from build/ptk_133/handoff/ptk.lef: s_axis_tvalid Metal3 0.0 801.26 0.72 801.46 against Metal3 0.0 800.42 0.72 800.62
   FAIL lef_grade_footprint: differs from build/ptk/handoff/ptk.lef: SIZE 12426.88 BY 1530.9 against 2426.88 BY 1530.9
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in build/ptk/handoff/ptk.lef
   FAIL lef_grade_pins: 148 of 191 pins differ from build/ptk/handoff/ptk.lef: ahb_haddr[10] Metal4 1744.22 1530.18 1744.42 1530.9 against Metal4 1740.86 1530.18 1741.06 1530.9; ...

The footprint and the supply pins are the released ones. Every pin keeps its
edge and layer, but 82 of the 88 pins on the north edge (AHB-Lite with
``clk_fabric`` and ``rst_fabric_n``) and 66 of the 67 on the east edge (track
records) stand elsewhere on their edge, by 0.42 to 331.68 um (median
14.16 um). The 32 pins on the west edge (pixel stream and scan) and
``clk_core`` and ``rst_core_n`` on the south edge did not move. The cause is
``flow/pins.tcl``, which gives each interface a region and lets
``place_pins`` order the pins inside it by the netlist's connections. The
grade's netlist differs, so the order does too. The grade's floorplan must
place every pin where the released layout has it. Until it does, the grade's
views cannot stand in for the released ones.

Neither ``make signoff``, which ends with ``handoff-grade``, nor the grade's
revision views were run. The grade's views were made from one layout only,
and a later layout of the grade was not given views.

Not checked
-----------

The timing models were read back only under the wrapper, with ideal clocks at
its ports. They were not timed inside a chip with its clock tree, and the
budgets' reference at the mean clock arrival was not reproduced through them.
The reset pins were compared without their bound of 8.0 ns. Only rising-edge
registers sit at the ports, so no falling-edge arc was compared. The abstract
was not read by a chip-level router. The GDS files are copied as the sign-off
runs judged them and get no check of their own here. The SPEF files are compared with the
sign-off's only in this record, not by the view check.
