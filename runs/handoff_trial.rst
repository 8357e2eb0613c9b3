Hand-off trial from a fresh clone
=================================

We built the hand-off package the way a chip integrator would, from a fresh
clone of 96097bc with an empty ``HOME`` and ``build`` folder, following only
the README and the integration notes. Their one command for it,
``make handoff FLOW_THREADS=4``, built everything from the approved list to
the manifest without an earlier target and exited 0. We then checked the
package with the open tools alone and fixed the documents where they fell
short. A second fresh clone of 96097bc with those changes on top (build
``96097bc-dirty``) ran the amended steps again.

Timings
-------

Wall-clock times on the shared machine, with 8 synthesis threads (the
default) and 4 layout threads. Other runs were loading the machine during
the first build, far less during the second.

==================================== ============ ============ ======================================
Step                                 First clone  Second clone Result
==================================== ============ ============ ======================================
``make handoff FLOW_THREADS=4``      581 s        340 s        27 files, pin and cell checks PASS
Partition synthesis                  15 s         10 s         22,624 cells
Partition layout, views and report   187 s        107 s
Top synthesis                        24 s         12 s         25,686 cells
Top layout, views and report         355 s        212 s
``make -j2 check-handoff``           375 s        343 s        pass, 14 timer sessions
``make handoff-selftest``            20 s         63 s         every bad input refused
``make integration-doc``             10 s         9 s          first clone: only the build names
                                                               change; second: adds the Extent
                                                               column and the read-back table
``make check-flat-timing``           41 s         not run      shift fast hold 0.074 ns
==================================== ============ ============ ======================================

The first clone took the new scripts in after its build, while they were
written, so its ``check-handoff`` row already uses them. Its
``make handoff-selftest`` ran before that and covered only the pin list and
cell report cases. Peak memory of the build was 2.4 GB.

What was checked
----------------

* Manifest: 27 files, each with size, SHA-256 and one build name. Against
  the package of ``make signoff`` at 2a35bff, 25 files are byte for byte the
  same. The two GDS files are the same once the dates of their library and
  structure records are blanked, and the two cell reports differ only in the
  build name of their first line.
* Liberty: all six views load in OpenROAD with the technology LEF and the
  two abstracts, and each view's 233 (partition) or 308 (top) signal pins
  match the LEF's by name and direction.
* Timing: every level, mode and corner read back in ``sta`` with the netlist,
  SPEF and SDC of the package, every driver annotated and no SDC warning.
  The top was read flat, and also with the partition's Liberty view in place
  of its netlist, which gave 0.782 / 0.355 ns at slow and 3.149 / 0.100 ns at
  fast against 0.782 / 0.355 and 3.148 / 0.100 ns flat.
* GDS: KLayout opens both files with ``cavity`` and ``anhinga`` as the only
  top cells, at the LEF sizes (844.80 x 1,341.90 and 3,514.56 x 1,757.70 um).
* South pins: the 189 pins of the routed DEF, sorted by x, are exactly the
  order that the notes state, and ``south_pins.tsv`` agrees with the DEF and
  with the pin shapes of ``anhinga.lef``.
* Cell reports: every cell type of ``cavity.v`` (46) and ``anhinga.v`` (48)
  has a row with the same count in the final column of its report.

Gaps and fixes
--------------

.. list-table::
   :header-rows: 1

   * - Gap
     - Fix
   * - The README names the kit under ``$PDK_ROOT``, OpenROAD and KLayout,
       but the flow also reads the OpenROAD-flow-scripts platform through
       ``FLOW_HOME`` (technology and cell LEF, cell Liberty, layer map), and
       the GDS merge needs a Python with ``klayout`` (``PYTHON_EXE``). Here
       the defaults held, elsewhere the build would stop.
     - The README lists the three variables with their defaults and uses, and
       the build section of the notes names them.
   * - Only ``FLOW_THREADS`` was given. Synthesis takes ``SYNTH_THREADS``
       (8), and no run time was stated.
     - The notes give both settings and the measured times.
   * - Nothing said which libraries go with the views. The cells come from
       the platform (0.1.3), not the kit (0.1.4), and the fast SRAM view is
       at -55 C.
     - A table of cell and SRAM Liberty per corner, with the platform and kit
       folders.
   * - No recipe for reading the views back. The partition instances for
       ``read_spef -path`` and the corner factor in each SPEF's ``*C_UNIT``
       line were not stated. With the factor ignored, the partition's slow
       setup slack reads 1.028 ns, not 0.900 ns.
     - A new section with a ``sta`` session of the flat top, the instance
       names and the ``*C_UNIT`` scale.
   * - No timing figures to compare a read-back with.
     - ``make check-handoff`` reads the package back from ``build/handoff``
       and the kit alone, and ``make integration-doc`` puts its worst slack
       per mode and corner into the notes.
   * - The supply straps were said to run over the whole die width. They run
       from x = 2.88 to 3,511.68 um and stop 2.88 um short of each die edge,
       under a TopMetal2 blockage over the whole die.
     - Text corrected, and an Extent column in the generated supply table.
   * - The north pin span cited build af1ecfb-dirty.
     - The span is unchanged in the LEF of 96097bc, which is the same file as
       at 2a35bff, so the notes now cite 2a35bff.
   * - The README said ``build`` is a plain folder in a fresh clone. It is
       absent until make creates it.
     - Reworded: the first target that needs it creates it.

The read-back's figures differ slightly from those of ``make
check-flat-timing`` on port paths. That check reads the constraint sources,
which choose the reference register of the port budgets again in each
session, while the package's SDC keeps the register chosen at the slow
corner when it was written. In the shift mode at fast the worst hold is
0.063 ns in the package and 0.074 ns in the flat check. The notes now say
so.

``make check-handoff`` fails on an unannotated driver, an SDC line or a
link that warns, a view whose pins differ from its LEF, a GDS with another
top cell or size, a manifest entry that a file does not match, and on
negative slack. ``make handoff-selftest`` shows each kind once: a partition
SPEF without its hundredth net (1 unannotated driver), an SDC whose first
reference pin is renamed (``pin 'no_such_register/CLK' not found``), an
abstract without ``sample[3]``, a netlist one byte longer than its manifest
entry, and a top GDS whose top cell is renamed.

Not tried
---------

* No build on a machine where ``PDK_ROOT``, ``FLOW_HOME`` or ``PYTHON_EXE``
  differ from their defaults. That gap was found by reading the make files,
  not by a failure.
* The top's Liberty view was loaded and its pins compared, and its clock
  latency table was reproduced, but it was not timed inside a chip netlist.
* The 0.28 ns gap between the kit's and the platform's cell Liberty is the
  flow's own earlier figure and was not measured again.
* The GDS was opened, not checked by DRC or LVS, and was not merged into a
  chip layout. Sign-off covers DRC and LVS of both levels.
* ``make signoff`` now runs ``check-handoff`` among its own checks. That
  target has not been run since the change.
* The read-back judges each view by full annotation, clean constraints and
  non-negative slack, and compares with no other tool's figures. A view that
  is wrong in a way that still meets timing would pass it. The flat read and
  the read with the partition's Liberty view agreeing within 1 ps is the
  only cross-check.
