Loop spares found by function
=============================

Release 1.3 placed the released base's loop spares beside the drivers of two
nets that its settings named as synthesis had numbered them (``_030108_``,
``_010710_``). Any change of the RTL renumbers synthesized nets, so the
spares would land beside unrelated drivers with nothing failing. From commit
8e0f2ad the nets are found on each netlist by ``scripts/loop_nets.py``, and
from df99679 the trial assignment holds the loop spares to the drivers that
the patch gates and the loop to a floor of 0.3 ns of slack. Every run below
is on the netlist of release 1.3, which synthesis at df99679 reproduced byte
for byte (``build/ptk/synth.v`` and the revision's ``build/eco/synth.v``),
with ``THREADS=4``.

Lookup
------

``make LEVEL=ptk build/ptk/loop_nets.tcl`` at df99679:

.. code-block:: text

   loop nets: 81 changed inputs and 5 new registers in build/eco/synth.v
   loop nets: _009681_ gated by the patch mends the D inputs of 48 registers: state (48 registers)
   loop nets: _030108_ gated by the patch mends the D inputs of 26 registers: load (26 registers)
   loop net lookup seen to fail on the base's netlist as its own revision: FAIL loop nets: 0 nets
   mended into the D inputs of u_tracker.load_slot* u_tracker.load_new* u_tracker.slots_full* (load),
   expected exactly one

``_030108_`` mends the load registers (``load_slot``, ``load_new``,
``slots_full``), not ``valid`` or ``claimed``, which the 1.3 settings had
called the slots' claim term. The net into ``valid`` and ``claimed`` is
``_009681_``, a NOR4 of the candidate terms, where 1.3 named ``_010710_``.
Both are points of the same condition at which one gate mends all 48 inputs.
The rewiring takes the point farthest from the registers first, and
``_010710_`` came from the all-layer revision of 1.2 (``runs/eco.rst``),
which ran on that release's routed base. On the routed base of 1.3 the patch
gates ``_010711_`` instead, the NAND3 after ``_010710_``.

Release 1.3 rebuilt
-------------------

With ``build/ptk/loop_nets.tcl`` written by hand with the 1.3 names
(``load _030108_``, ``state _010710_``), the place and route stages at df99679
give DEFs equal to release 1.3's (``place.def`` sha256 a28a2c3c...,
``route.def`` 96b32549...). The trial assignment fails that base:

.. code-block:: text

   trial: loop slack 0.902 ns, floor 0.300 ns
   trial: loop spares spare_loop_nand2b_0 spare_loop_nor2b_0 take _010711_, 6.9 um from its driver _046290_
   trial: loop spares spare_loop_nor2b_1 spare_loop_nand2b_1 take _030108_, 85.1 um from its driver _065687_
   FAIL trial: loop spares spare_loop_nor2b_1 spare_loop_nand2b_1 stand 85.1 um from _065687_, over 20 um

The groups stood 1.4 um from their drivers after the first global placement.
Timing-driven placement then moved ``_065687_`` about 53 um, mostly up,
and ``_046289_`` about 34 um, while the fixed groups stayed. Both loop gates
are NAND2B, and each takes the nearest free one, so the gate on ``_030108_``
came from the group placed beside the other net's driver, as it does on the
new base below.

Base with the nets found
------------------------

``make LEVEL=ptk route spare-trial``, then ``eco-layout`` and
``eco-spare-check``, at df99679, and ``signoff run signoff/ptk.toml --only
slack``:

.. code-block:: text

   spares: loop spares nand2b nor2b beside _065687_, the driver of _030108_ (load), 1.4 um away
   spares: loop spares nor2b nand2b beside _045260_, the driver of _009681_ (state), 1.4 um away
   trial: loop slack 0.640 ns, floor 0.300 ns
   trial: loop spares spare_loop_nand2b_0 spare_loop_nor2b_0 take _009680_, 11.7 um from its driver _045259_
   trial: loop spares spare_loop_nor2b_1 spare_loop_nand2b_1 take _030108_, 15.4 um from its driver _065687_
   spare trial seen to fail on a loop floor of 10 ns and on loop spares listed 50 um east:
   FAIL trial: loop slack 0.640 ns under the floor of 10.000 ns
   FAIL trial: loop spares spare_loop_nand2b_0 spare_loop_nor2b_0 stand 61.2 um from _045259_, over 20 um
   FAIL trial: loop spares spare_loop_nor2b_1 spare_loop_nand2b_1 stand 65.0 um from _065687_, over 20 um

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 base, rebuilt
     - base at df99679
   * - worst setup at route, flow's estimate (ns)
     - +0.963
     - +0.450
   * - loop at route, flow's estimate (ns)
     - +0.963
     - +0.668
   * - loop in the trial (ns)
     - +0.902
     - +0.640
   * - comparison in the trial (ns)
     - +3.173
     - +3.174
   * - sign-off setup ``func``, slow corner (ns)
     - +0.822 (seventh whole run, same DEF)
     - +0.285 (``u_labeler.list_a_capture[1]`` to ``u_tracker.pre[5]``)
   * - sign-off hold ``func``, fast corner (ns)
     - +0.050
     - +0.052
   * - revision: spares used and base cells rewired
     - 177 and 7
     - 183 and 7 (190 of 300)
   * - revision: loop after its route, flow's estimate (ns)
     - not rerun
     - +0.668

The revision of the new base rewires only Metal1 to Metal5 and Via1 to Via4,
keeps every cell of the base in place and leaves at least half of every
spare type free.

The new base lost 0.54 ns of sign-off setup on the paths from the labeler to
the tracker, which the loop spares do not touch. Two more layouts at df99679
with ``loop_nets.tcl`` written by hand put the ``state`` group beside the
drivers of other points of the same condition: beside ``_046290_``
(``_010711_``) the route stage gave +0.94 ns worst setup and +0.936 ns on the
loop, and beside ``_045259_`` (``_009680_``) +0.89 and +0.897 ns. The loss
therefore follows from the course that timing-driven placement takes from a
few fixed cells, not from the loop spares' distance. It is larger than the
spread of about 0.1 ns seen between runs of the 133.3 MHz grade, and was not
traced further. The base of the power release will be laid out from a new netlist in
any case.

Not run: the whole sign-off of either level, the equivalence and frozen
checks of the revision, and the scan, four-state and layout checks on the new
base. The sign-off slack of the rebuilt 1.3 base was not run again, because
its routed DEF equals that of the seventh whole run.
