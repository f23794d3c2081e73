ECO cones 1: the functional edit of release 1.1
===============================================

Release 1.1 takes its functional change into the routed core of release 1.0
as an edit script. ``make eco1-cones`` runs ``scripts/eco_cones.py`` on the
synthesis of release 1.0, the synthesis of the patched RTL and the routed
netlist of release 1.0, and writes ``build/eco1/cones_edit.tcl``, which the
layout stage sources on the routed database. This run made the edit for the
patches in ``eco/`` and tried the generator on four RTL changes made only
for the test.

How the edit is found
---------------------

Registers, clock gates, macros and ports are matched by name in the three
netlists. Every register input, macro input and output port has a cone down
to register outputs, input ports, macro outputs and constants. Cones are
first compared as graphs of cell types and pins, with buffers, inverter pairs
and drive strengths left out. Those that differ are simulated on 8,192
patterns of the same leaf values in both syntheses, and proved over every
input combination where the cone has 16 leaves or fewer. A pin whose
function changes, or whose cone reads a removed register, takes the new
cone. Its gates are copied from the new synthesis as ``eco1_cone_*`` cells
on ``eco1_net_*`` nets, except where the routed netlist already has a net of
the same structure, which is then used. A clock, reset or data pin that only
needs a signal that another register's same pin already reads is connected
to that register's net, taking the one nearest in the hierarchy, so that it
joins a leaf of the clock or reset tree. Gates that nothing reads any more
are removed, and each removal is printed when the script runs.

The structural comparison alone is not enough with this synthesis, because
it maps the whole core again for any change. With the first test patch, in
which five registers gain an asynchronous reset, 10,532 of the 40,574 pins
differ in structure. Copied on structure alone, the edit would have added
38,005 cells and removed 43,980.

The script starts by checking that every pin that it changes is on the net
named in the routed netlist it was made from, and stops with an error
otherwise. New cells are left unplaced for the layout stage.

The patches of release 1.1
--------------------------

``eco/01-power-up.patch`` and ``eco/02-bench.patch`` change only the
testbench (``tb/smr_tb_setup.svh`` and ``tb/smr_tb.sv``). ``make
eco1-synth`` gave a netlist that is byte for byte the one of release 1.0
(62,923 cells), so the edit is empty::

    eco_cones: 40574 pins have cones of the same structure, 0 differ
    eco_cones: no cone differs: wrote an empty edit to build/eco1/cones_edit.tcl

``build/eco1/cones_edit.tcl`` is an empty file, which the layout stage reads
as no functional change. The sign-off's ``equiv`` check, on a scratch copy of
``signoff/smr_core.toml`` with ``files.synth`` set to
``build/eco1/synth/smr_core.v`` and the DEF of release 1.0, passed 6 of 6
items in 28 s.

Tests
-----

Each test patch was applied to a copy of the RTL and synthesized with
``tools/synth.tcl`` in the same way as ``make eco1-synth``. Its edit was
sourced in the router on a copy of the routed database of release 1.0, and
the DEF written there was proved against the test's synthesis by the
sign-off's ``equiv`` check (``scan_en`` held at 0, ``scan_out`` not
compared).

.. list-table::
   :header-rows: 1

   * - RTL change (loop engine unless named)
     - pins changed
     - cells added
     - cells removed
     - nets added
     - equiv
   * - ``context_band`` and ``context_channel`` gain the asynchronous reset
     - 5 ``RESET_B``
     - 0
     - 1
     - 0
     - pass, 27 s
   * - ``early_i`` also loads when ``start`` is high
     - 16 ``D``
     - 229
     - 58
     - 229
     - pass, 27 s
   * - ``context_first`` renamed, so one register removed and one added, and
       ``dump_channel`` loses its reset
     - 290 (the readers of the renamed register, and ``dump_channel``)
     - 2,989
     - 2,726
     - 2,989
     - pass, 28 s
   * - ``smr_core``: a new register ``bist_done_held`` and new logic on the
       outputs ``bist_done`` and ``bist_fail``
     - 2 outputs, 1 new register
     - 6
     - 3
     - 6
     - pass, 28 s

In the first test the five flip-flops' ``RESET_B`` move from the inverter
that held them high to a leaf of the core reset tree, and the inverter is
removed. The removed register of the third test is taken out of its scan
chain by connecting the next element's ``SCD`` to its own ``SCD`` net. New
registers take the scan twin of their cell, with ``SCD`` and ``SCE`` tied low,
so they join no chain.

Three runs were made to fail:

- The DEF of release 1.0, unedited, against the first test's synthesis:
  ``equiv`` fails on exactly the five registers that the edit changes
  (``5 of 12943 registers' next states differ``, and the same five resets).
- The generator on a routed netlist in which one of those registers was
  renamed stops with exit 1: ``register or macro
  u_loop_engine.context_band[0] is not in the routed netlist``.
- The first test's edit sourced twice on one database stops at the second
  pass: ``RESET_B is not on net 'net961' as in the netlist the edit was made
  from``.

Limits and what was not run
---------------------------

- Of the pins that differ only in structure, the first test proved 3,813
  equal over all inputs. The other 6,714 have more than 16 leaves and are
  equal on the random patterns only. A change that only a rare state
  exposes would be missed there, and the ``equiv`` check would then fail on
  those registers. ``--changed PATTERN`` makes the generator copy their
  cones.
- Renaming a register changes the cone of every register that reads it, as
  in the third test.
- The routed netlist of release 1.0 differs in structure from its synthesis
  at 5,206 pins, where repair remapped gates. Those pins are not touched.
- The equivalence job of ``tools/equiv.sh`` against the RTL was started on
  the first test's netlist and stopped by hand after nine minutes without an
  answer, as on the routed netlist of release 1.0.
- The edits were sourced in a bare router session only. Placement, routing
  and timing of the new cells are the layout stage's, and were not run here.
