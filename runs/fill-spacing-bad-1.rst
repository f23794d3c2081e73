Fill spacing count fill-spacing-bad-1: the six-channel fill on a bad input
============================================================================

The six-channel part fills its core with ``finish(fill_spacing) apart``
(``flow/smr6/core.tcl``). Each fill pass drops the boxes that come nearer than
the layer's least box space to another fill box, and after the last pass
``flow/smr_core/fill.py`` counts the fill spacings under that space and fails
the layer if any is left. Every build of release 1.2 has counted 0, so the
count had never been seen to fail. This run gives it a bad input and leaves
``fill.py`` and the fill of every release as they are.

Bad input
---------

The bad input is a copy of ``fill.py`` in ``build/fill-spacing-bad-1`` with
the step that picks the boxes to drop replaced by an empty region, so that
every box that the raster puts down is kept. The copy differs from the
stage's script in that one line, which the run checks::

    sed 's/^\( *\)bad = raw.interacting(near)$/\1bad = pya.Region()/' \
      flow/smr_core/fill.py > build/fill-spacing-bad-1/fill_no_drop.py

    140c140
    <             bad = raw.interacting(near)
    ---
    >             bad = pya.Region()

Both scripts then ran on Metal3 of release 1.2's merged core layout
(``build/smr6_core/finish/merged.gds``, before fill), with the options that
``flow/smr_core/finish.tcl`` gives ``fill.py`` for the part. The options were
read from ``flow/smr_core/settings.tcl`` and ``flow/smr6/core.tcl`` with
``CORE_DESIGN=smr6_core``, and the die and keep-out square from the routed
DEF (die 0 0 1988.64 1987.44 um)::

    klayout -zz -rd source=build/smr6_core/finish/merged.gds -rd target=OUT.gds \
      -rd group=Metal3 -rd fills= -rd picture= OPTIONS -r SCRIPT

Metal3 was taken because the release build dropped most boxes there (311).

Results
-------

.. list-table::
   :header-rows: 1

   * - script
     - boxes dropped
     - fill spacings under 0.42 um
     - exit
   * - ``flow/smr_core/fill.py``
     - 311
     - 0
     - 0
   * - copy without the drop step
     - 0
     - 171
     - 1

The bad copy ended as the stage must::

    finish: Metal3 fill spacings under 0.42 um: 171 after 0 boxes were dropped (42 s)
    finish: ERROR Metal3 fill keeps 171 spacings under 0.42 um

The stage's own script gave the release build's figures again (311 boxes
dropped, 0 spacings, density 37.1%), and KLayout's layout comparison found
its Metal3 fill equal to ``build/smr6_core/finish/fill_Metal3.gds`` of the
release build. The run took 2 min.

Not checked
-----------

Only Metal3 was given the bad input. The count is the same code on every
layer. The bad input is made by hand from this record, and no make target
repeats it.
