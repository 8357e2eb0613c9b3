Chip integration
================

Anhinga-LLRF is handed to the chip as one hardened block, the top
``anhinga``, which already contains its four cavity partitions. The block
sits with its long side on the converter interface partition, which abuts
its south edge and exchanges the 188 cavity signals and ``core_clk`` with it.
Everything else (the register port, the timing events, the resets and the
test controls) enters from the north edge. The registers, the register port
protocol and the outcome of every access are in :doc:`interface`, and the
design itself is in :doc:`specification`.

Figures marked with a build name come from the layout and change while the
design closes. The tables that carry them are generated, and
``make integration-doc`` writes them again from the current build (see
`Building the package`_).

Outline and abutment
--------------------

The die is 3,514.56 x 1,757.70 um, with its core at (2.88, 3.78) um. The
outline is frozen. The four
partitions stand in a row 30.24 um above the south edge, and the top's logic
and its two SRAMs fill the strip above them. The converter partition abuts
the south edge over its whole length. All signal pins are on Metal2, drawn
from the die edge 1.00 um inwards, and are reached from outside the die.
Within the die, signals of the top use Metal2 to TopMetal1 up to the edge,
and TopMetal2 carries the supply straps, so the converter must not route
over the die.

Pins
----

South edge
~~~~~~~~~~

The south pins follow the converter partition's order from west to east:
cavity 0 to 3, each with ``sample``, ``drive``, ``tune`` and ``tune_valid``,
and every bus least significant bit first. ``core_clk`` sits between the
groups of cavities 1 and 2, in the middle of the channel that carries the
clock trunk. Each cavity's group lies straight below the same pins of its
partition. The table is generated from the top's routed DEF, and
``build/handoff/south_pins.tsv`` lists every pin with its direction, layer,
centre and size. The generator fails on a pin that is missing, off the south
edge or out of this order.

.. include:: south_pins.rst

North edge
~~~~~~~~~~

The 119 north pins are centred on the edge at a pitch of 1.92 um on Metal2,
in this order from west to east: ``reg_clk``, ``reg_rst_n``, ``reg_req``,
``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
``evt_strobe``, ``evt_code``, ``core_rst_n``, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out``, each bus least significant bit first. In build
10cd2a0 they span x = 1,644.00 to 1,870.56 um. The LEF in the package gives
the exact shapes.

Clocks
------

=========== ==================================== ===================== ==============================
Clock       Source                               Period                Domain
=========== ==================================== ===================== ==============================
core_clk    converter partition, south edge      8.000 ns (125 MHz)    everything but the register
                                                                       port front end
reg_clk     north edge                           20 ns (50 MHz)        register port front end
=========== ==================================== ===================== ==============================

The block's grade is 125 MHz from release 1.3. Its layouts also meet the
requirements' 115 MHz (8.695 ns) in every mode and corner, with the same
constraints and only the period changed (:doc:`release`, Release 1.3). The
clocks are asynchronous to each other, and neither is divided or
generated inside the block. In the scan modes both run at 40 ns (25 MHz).
The block contains its own clock trees, so the chip delivers each clock to
one pin and balances its own registers against the latency in the table.
The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin, so a register outside that talks to the
block must be clocked at about the block's mean latency for the budget to
hold.

.. include:: integration_figures.rst
   :start-after: .. begin latency
   :end-before: .. end latency

The earliest and latest figures are the first and last register clock
arrival of each level, with the partitions' own trees included in the top's.
The top's core_clk tree balances each partition's clock pin against the
latency of the partition's view. From release 1.1 the SRAM clock pins are
built 1.1 ns ahead of the registers at both levels, so the earliest figure
of core_clk is an SRAM's and the registers lie near the latest; the port
budgets count from the registers' mean arrival, as before.

Release 1.3 at the chip
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is graded at 125 MHz: its hand-off constraints give
``core_clk`` 8.000 ns in the functional mode, and the timing views of both
levels were written from them, one corner per session, from the routed
layouts of ``make signoff`` at b65bf35. The port budgets in ns, the modes
and the corners are those of release 1.2.1. The chip team re-checks:

* its own paths to the south and north ports at 125 MHz, against the
  budgets below and the block's clock latency in the table above;
* the block in the chip's flat timing with the top's and the partition's
  netlists and SPEF files, as ``make check-flat-timing`` does (setup
  +0.343 ns, hold +0.076 ns at b65bf35); the package's read-back timing of
  the partition's views alone left +0.008 ns of hold at the fast corner, so
  the flat netlists are the better view of the partitions;
* the supply at the block's straps for 66.3 mW at the typical corner (13.7
  mW a partition), about 9% more than release 1.2.1, from the frequency;
* at 115 MHz, nothing more than the constraints' period: ``make
  timing-115`` passes both levels and the flat design at 8.695 ns with the
  same views (:doc:`release`, Release 1.3).

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized in its own domain by two registers and a third that drives the
domain's reset, so it asserts and releases on clock edges, and its clock
must run while it is asserted (Anhinga-LLRF specification, Resets).

============= =============== ================================ ==============================
Pin           Clears          Minimum width                    Reaches the registers
============= =============== ================================ ==============================
core_rst_n    core_clk domain 8 core_clk cycles (64 ns)        after the third edge at which
              of the top and                                   it is sampled low
              all four
              partitions
reg_rst_n     reg_clk domain  1 reg_clk cycle                  likewise, in reg_clk
              (register port
              front end)
============= =============== ================================ ==============================

The partitions get the top's synchronized core reset, never the pin. At
power-up both resets are asserted, and ``reg_rst_n`` goes low at least three
reg_clk cycles (60 ns) before ``core_rst_n`` is released, because the
register port's front end can power up holding a request that the core
would otherwise perform. After that first reset the two may be asserted and
released in any order, and each may be applied alone. What each does to an
access in progress, and the first access after it, is in the Resets table of
:doc:`interface`. SRAM contents survive a core reset. With ``test_mode``
high the reset pins drive the resets directly, bypassing the synchronizers,
so that the tester controls them. ``test_mode`` must be held low in normal
operation.

Scan
----

Scan is full at both levels and each chain stays in one clock domain. The
top brings each partition's two chains to its own ports, so the block has
eleven chains: bits 2c and 2c + 1 of ``scan_in`` and ``scan_out`` are the
chains of partition c (c = 0 to 3), bits 8 and 9 the top's core_clk chains
and bit 10 its reg_clk chain. The clock gates are open while ``scan_en`` is
high.

.. include:: integration_figures.rst
   :start-after: .. begin chains
   :end-before: .. end chains

Each partition chain appears four times, once per partition, so core_clk
has ten chains and reg_clk one.

======== ======= ========= ==================================================
Mode     scan_en test_mode Clocks
======== ======= ========= ==================================================
func     0       0         core_clk 8.000 ns, reg_clk 20 ns
shift    1       1         both 40 ns (25 MHz)
capture  0       1         both 40 ns
======== ======= ========= ==================================================

``make check-scan`` shifts a pattern through every chain of the final
netlists of both levels.

Power
-----

The block has one supply pair, VDD and VSS, with no power switch. Its supply
pins are the top's horizontal TopMetal2 straps, which run from one core edge
to the other (the Extent column below), so they stop 2.88 um short of the
west and east die edges. The abstract blocks TopMetal2 over the whole die,
and the chip's straps must therefore reach 2.88 um into the die to land on
the pin shapes. They are expected to continue the straps to the chip's pads
at both ends, as the IR analysis below assumes. The partitions' TopMetal1
stripes are joined to the straps inside the block.

.. include:: integration_figures.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The static IR-drop limit of 3% per rail is shared out as 1.5% inside the
partition and 1.5% at the top (Anhinga-LLRF specification, Floorplan and
power), and the chip's grid from the pads to the strap ends comes on top.
The top is judged with the supply entering only at both ends of each
TopMetal2 strap (x = 3.0 and 3,511.5 um), so the figures include the drop
along the straps.

========== ======== ====================== ===========================================
Level      Limit    Static drop, worst     Run
                    rail
========== ======== ====================== ===========================================
cavity     1.5%     0.055%                 sign-off ``ir`` in ``make signoff`` at b65bf35
anhinga    1.5%     0.236%                 sign-off ``ir`` in ``make signoff`` at b65bf35
========== ======== ====================== ===========================================

These two figures come from the whole sign-off runs of ``make signoff``, not
from the generated tables. Each later whole run gives them again in its
``ir`` check.

Port budgets
------------

Every budget is an input or output delay against the port's clock, counted
from the mean clock arrival at the block's registers, with 0.26 ns of setup
and 50 ps of hold uncertainty and 5% OCV inside. The block assumes an
``sg13g2_buf_4`` driving each input and 20 fF on each output, and no net
drives more than 8 loads. The reasons for each exception are in the
constraint files (``constraints/anhinga.sdc``).

=============================== ======== =========================== =====================================
Ports                           Clock    func: input and output      shift and capture
                                         delay, max / min (ns)
=============================== ======== =========================== =====================================
South: ``cav*_sample``          core_clk 3.1 / 0.0                   10.0 / 0.0 against 40 ns
South: ``cav*_drive``,          core_clk 3.1 / 0.0                   10.0 / 0.0 against 40 ns
``cav*_tune``,
``cav*_tune_valid``
North: ``reg_req``, ``reg_we``, reg_clk  9.0 / 0.0                   10.0 / 0.0 against 40 ns
``reg_addr``, ``reg_wdata``,
``reg_ack``, ``reg_rdata``
``scan_in[9:0]``,               core_clk 4.0 / 0.0 (half period)     10.0 / 0.0 against 40 ns
``scan_out[9:0]``
``scan_in[10]``,                reg_clk  10.0 / 0.0 (half period)    10.0 / 0.0 against 40 ns
``scan_out[10]``
``evt_strobe``, ``evt_code``    none     at most 8.000 ns to the     at most 40 ns, no hold
                                         first register, no hold
``core_rst_n``                  none     at most 8.000 ns, no hold   10.0 / 0.0 against core_clk
``reg_rst_n``                   none     at most 20 ns, no hold      10.0 / 0.0 against reg_clk
``scan_en``, ``test_mode``      static   held by mode                held by mode
=============================== ======== =========================== =====================================

Inside the top, each partition has its own budgets against the top (3.5 ns
on its south pins, 5.0 ns in and 6.0 ns out on its north pins). The top's
sign-off and ``make check-flat-timing`` cover them, and they matter only to
someone who times a partition alone.

Views
-----

``make handoff`` puts every view of both levels into ``build/handoff``. The
partition's files are needed only to time the top's netlist flat, because
the top's netlist, GDS and views already contain the partitions.

============================== ===========================================================
File                           Content
============================== ===========================================================
``anhinga.gds``                layout, with the partition's and the kit's cell layouts
                               merged in
``anhinga.v``                  final netlist, scan inserted, without fill cells. The
                               partitions are instances of module ``cavity``, whose
                               netlist is ``cavity.v``
``anhinga.lef``                abstract, every used layer blocked over the die
``anhinga_slow.lib``,          timing model of each corner, in the functional mode
``anhinga_typ.lib``,
``anhinga_fast.lib``
``anhinga_slow.spef``,         parasitics of the top's own nets at each corner's scale
``anhinga_typ.spef``,
``anhinga_fast.spef``
``anhinga_func.sdc``,          constraints of each mode as the layout was closed to them
``anhinga_shift.sdc``,
``anhinga_capture.sdc``
``anhinga_cells.rpt``          approved-list report of every netlist and the GDS
``south_pins.tsv``             south pin list
``cavity.*``                   the same views of the partition
``MANIFEST.tsv``               every file with its size, SHA-256 and the build it came from
============================== ===========================================================

The corners are those of the kit: slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C, with the SRAMs' view at -55 C). The views were
made with these libraries, and the chip must time the block with the same
ones:

========= =============================================== ===================================================
Corner    Standard cells, in the platform's ``lib``        SRAMs, in the kit's ``sg13g2_sram/lib``
========= =============================================== ===================================================
slow      ``sg13g2_stdcell_slow_1p08V_125C.lib``           ``RM_IHPSG13_1P_*_c2_bm_bist_slow_1p08V_125C.lib``
typical   ``sg13g2_stdcell_typ_1p20V_25C.lib``             ``RM_IHPSG13_1P_*_c2_bm_bist_typ_1p20V_25C.lib``
fast      ``sg13g2_stdcell_fast_1p32V_m40C.lib``           ``RM_IHPSG13_1P_*_c2_bm_bist_fast_1p32V_m55C.lib``
========= =============================================== ===================================================

The platform is ``$FLOW_HOME/platforms/ihp-sg13g2`` and the kit
``$PDK_ROOT/ihp-sg13g2/libs.ref``. Note that the standard cells come from the
platform (revision 0.1.3), which sign-off reads, and not from the kit
(0.1.4). The two differ in eleven cells, and with the kit's the partition's
worst setup path reads about 0.28 ns worse. The SRAMs are the 256x32 and
256x64 macros in the partition and the 512x64 macro at the top.

The GDS holds the kit's layouts of every standard cell and SRAM it uses,
under the kit's own names, so a chip that merges its own copies of the kit's
cells can keep either. Some SRAM leaf cells that are empty in one SRAM's GDS
are taken from another's and carry a numbered name (for example
``RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB$1``).

The top's GDS passes the kit's DRC deck with its extra rules, and a
stricter copy of the kit's antenna deck in which a diode protects a gate
only from the layer that joins them (``make check-antenna``, builds 10cd2a0,
dc0246a and 817b8b4).
The gates inside the partitions that the top's wires reach are protected by
diodes in the top, beside each partition input. The block's LEF gives each
of its pins the antenna figures of the metal, gates and diffusion behind it,
for the chip's router to count its own wires against.

======================== ============ =======================================================
Check                    Corner       Views
======================== ============ =======================================================
Setup, func              slow         ``anhinga_slow.lib``, with the clocks and budgets above
Hold, func               slow, fast   ``anhinga_slow.lib`` and ``anhinga_fast.lib``
Typical timing, power    typical      ``anhinga_typ.lib``
Setup and hold, shift    as above     both netlists with the SPEF of both levels at the corner
and capture                           and ``anhinga_shift.sdc`` or ``anhinga_capture.sdc``
======================== ============ =======================================================

The Liberty views are written in the functional mode, one corner per session
and without the constraints' driving cell. They carry no arcs on ``scan_en``
and ``test_mode``, which the modes hold by case analysis, and no hold arc on
the reset and event inputs. The test modes are therefore timed on the
netlists, as ``make check-flat-timing`` does. The SDC files are written
after the clock tree and name one register clock pin of the level as the
reference of every port delay, so they apply to the level's own netlist with
its SPEF and not to the Liberty view. ``constraints/`` holds the sources
with the reasons for each exception.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

The partition is read on its own, with its netlist, the SPEF of the corner
and the constraints of the mode. The top is read flat, with both netlists,
the top's SPEF, and the partition's SPEF once for each of the four instances
``u_cavity0`` to ``u_cavity3``. In OpenROAD's timer (``sta``), the top at the
fast corner in the shift mode reads as follows (the three SRAM Liberty files
of the corner are read like the first)::

    read_liberty sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
    read_verilog cavity.v
    read_verilog anhinga.v
    link_design anhinga
    read_spef anhinga_fast.spef
    foreach instance {u_cavity0 u_cavity1 u_cavity2 u_cavity3} {
      read_spef -path $instance cavity_fast.spef
    }
    read_sdc anhinga_shift.sdc
    report_checks -path_delay min

Every driver must then be annotated (``report_parasitic_annotation``), and no
line of the SDC may warn of an object that is not found. The three SPEF
files of a level differ only in their ``*C_UNIT`` line (1.12 pF at slow, 1 pF
at typical and 0.88 pF at fast), which scales every capacitance, and the
resistance is the same at every corner. A reader that ignores the factor
takes every corner at the typical capacitance. The partition's worst setup
slack at slow then read 1.028 ns instead of 0.900 ns in build 96097bc. The top's netlist read with the
partition's Liberty view in place of ``cavity.v`` and its SPEF gave the same
worst slack in the functional mode as the flat read, within 1 ps at slow and
fast.

``make check-handoff`` reads the package this way, from ``build/handoff``
and the libraries above alone, in every mode at the corners of the check
table. It also loads each Liberty view with its LEF in OpenROAD and compares
their pins, checks that each GDS has the level as its only top cell with the
LEF's size, compares the south pin list with the LEF, and recomputes every
size and checksum of the manifest. The worst slack that it found:

.. include:: integration_figures.rst
   :start-after: .. begin readback
   :end-before: .. end readback

These figures come from the open timer with the package's SPEF and the 5%
OCV of the constraints. Sign-off extracts the routed DEF itself, so its
figures in the README differ from these by up to about 0.1 ns. The flat
timing check of the README reads the constraint sources, which choose the
reference register of the port budgets again in each session from that
session's registers and corner. The package's SDC keeps the register chosen
when it was written, at the slow corner and with the partitions as views.
The two therefore differ by a few picoseconds on paths from and to the
ports (worst hold in the shift mode at fast: 0.079 ns here and 0.078 ns in
the flat check at build dc0246a, 0.087 ns in both at build 817b8b4).

Identification
--------------

Software tells the block and its masks apart by two read-only registers at
each level (:doc:`interface`). ``ID`` names the register map and keeps its
value while the map keeps its addresses. ``REVISION`` (top address 0x0013,
offset 0x00D in each cavity) gives the release's major and minor numbers
and the metal revision of that level, and reads 0x00010200 at release 1.2
and 0x00010201 at release 1.2.1, at both levels. Releases 1.0 and 1.1 read
0 there.

Saturation flags
----------------

From release 1.2.1 each partition's ``STATUS`` (offset 0x002, at 0x1002,
0x2002, 0x3002 and 0x4002) has ``drive_sat`` in bit 2. It is set whenever
the upconverter clipped a drive sample to the 16-bit range, and it stays set
until software writes 1 to bit 2 of that ``STATUS`` or the core is reset. A
write of 1 to bit 0 alone clears ``table_busy`` and leaves the flag. A
saturation at the clearing edge leaves the flag set, and one between a
read's sample edge and that edge is cleared with it. A cavity whose voltage
misses its setpoint with ``drive_sat`` set is asking for more drive than the
16-bit stream can give.

The top's ``STATUS`` (address 0x0002) has ``loop_sat`` in bit 3. It is set
when the sum loop's integrator or its drive D saturated at an update, for
I or Q, one core edge after that update, and only while ``CONTROL.loop_en``
is set. Software clears it by a write of 0x8 to ``STATUS``, whose other
bits ignore writes, so the sequencer and the post-mortem buffer are left
alone, and a saturation at the clearing edge leaves it set. A loop that
misses its setpoint with ``loop_sat`` set has a gain or a setpoint that the
loop's 32-bit integrator or 18-bit drive cannot follow, while ``drive_sat``
points at a cavity's own drive (:doc:`specification`, Saturation flags).

The first build of release 1.2.1 (026a106) had ``drive_sat`` alone and
already read 0x00010201 in ``REVISION`` at both levels. It is withdrawn:
its top must not go to masks, because software could not tell it from
release 1.2.1 by ``REVISION``. Its partition is release 1.2.1's, byte for
byte.

Spare cells and metal-only changes
----------------------------------

From release 1.2 both levels hold 20 clusters of spare cells, spread so
that every register lies within 300 um of one (:doc:`floorplan`, Spare
cells). The layout pictures mark them with boxes. Each cluster has two
scan flops with reset, fourteen gates (two- and three-input NAND and NOR,
an AOI, an OAI, a multiplexer, an XOR, two inverters, a drive-4 buffer), a
tie-high cell and five tie-low cells. Their names are ``spare_cNN_KIND_I``
and their tie nets ``spare_cNN_tie_J``, in the netlists, DEF and GDS of the
package. Every input is tied low, every output is open, and the spare
flops' clock pins are tied too, so they hold their reset and take no clock
power. They are not on the scan chains.

A functional change of either level after the masks are made needs new
masks for Metal1 to Metal4 and Via1 to Via3 only. Metal5 and above, every
cell, the pins and the outline stay, so the block's LEF and its place in the
chip do not change. The change is made in the block's repository:

#. Change the RTL, and derive the patches (``eco/NAME/cavity.patch``,
   ``eco/NAME/anhinga.patch``) with ``make eco-patch ECO=NAME``, which
   rebuilds the release from its commit where needed, maps the new logic
   onto spare cells and raises each level's metal revision by one.
   ``eco/saturation`` is the example from release 1.2.1, and
   ``eco/revision1`` a change of release 1.3 that raises the metal
   revision alone. The rules of a patch are in
   :doc:`floorplan` (The metal-only change).
#. ``make metal-eco-anhinga ECO=NAME`` applies it to the release's layout,
   routes only the nets it touches, and writes the change's final views,
   timing views and GDS into ``build/eco/NAME``. Both levels take a patch,
   and the partition's is applied first, because the top reads its views. The stage stops on a cell added or moved, a net that
   has wiring above Metal4, a router or antenna fault, or a LEF pin that
   differs.
#. ``signoff run signoff/cavity_metal.toml -D eco=NAME`` and then
   ``signoff run signoff/anhinga_metal.toml -D eco=NAME`` sign the change
   off against the RTL built with the new metal revisions, with a frozen
   check against the release's layout that holds the cells, pins, pin
   order, outline and Metal5 and above. ``make signoff-metal ECO=NAME``
   rebuilds release 1.3, builds the change on it and runs the sign-off and
   the change's own checks.

The chip team then takes the change's ``anhinga.gds`` and, for flat timing,
its netlists and parasitics, in place of the release's. Its timing models
and LEF have the release's pins.

Release 1.2.1 (b23bcc8) is such a change on release 1.2. Compared layer by layer
with release 1.2's GDS (``make check-eco-masks``), the partition's and the
top's GDS differ on Metal1, Metal2, Metal3, Metal4, Via1, Via2 and Via3
alone, so the chip team re-cuts those seven masks and keeps every other
mask of release 1.2. The trial of release 1.2, which sets the metal
revision to 1 at both levels and passes one partition net through two
spare inverters, is recorded with the metal-only stage and is not a
release.

Limits for integration
----------------------

* The NCO table of each cavity must hold words of unit magnitude: with C and
  S the cosine and sine of a word, sqrt(C^2 + S^2) / 32768 must lie between
  0.998 and 1, or the demodulation ripple exceeds 1% near 2 MHz
  (Anhinga-LLRF specification, Image canceller). Software loads the tables,
  and nothing in the block checks them.
* The tables hold no defined value after power-up, so ``tune`` carries the
  bias table's word of the current bin, with ``tune_valid``, until software
  loads that word.
* The ripple limit holds for a second harmonic of the gap voltage of up to
  0.40% of the fundamental, in every phase. A constant converter offset is removed inside each
  partition, with a time constant of 4,096 core cycles (Anhinga-LLRF
  specification, Offset removal).
* Timing events must keep the strobe high for at least three core_clk
  cycles and low for three, with ``evt_code`` held while the strobe is high
  (Anhinga-LLRF specification, Events).
* The register port follows the protocol of :doc:`interface`: a request and
  its address and data are held until ``reg_ack``.
* ``core_rst_n`` is held low for at least 8 core_clk cycles, and
  ``reg_rst_n`` for at least one reg_clk cycle, with the clocks running.
* ``test_mode`` and ``scan_en`` are held low outside test.
* The loop latency from a sample pin to a drive pin is budgeted inside the
  block (Anhinga-LLRF specification, Loop latency budget). The converter's
  own latency is outside that budget.

Building the package
--------------------

From a clean checkout, with the kit, the platform and the tools that the
README names (``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` where they are
not at their defaults)::

    make handoff FLOW_THREADS=4
    make -j2 check-handoff

The first target needs no other before it. It builds both levels to GDS
where ``build`` does not hold them yet, writes their views, checks the south
pins and the approved list, and ends with ``build/handoff/MANIFEST.tsv``.
``FLOW_THREADS`` sets the threads of each layout step and ``SYNTH_THREADS``
(8 unless given) those of synthesis. On 4 layout threads the package took
6 and 10 minutes in two builds from a clean clone on a shared machine. In the
slower one, synthesis took 15 seconds for the partition and 24 for the top,
the partition's layout, views and reports about 3 minutes, and the top's
about 6. The second target reads the package back as described above, with
``CHECK_THREADS`` (4) threads per timer session, in about 6 minutes with two
sessions side by side (``runs/handoff_trial.rst``). The manifest names the build by
``git describe --always``, and calls it dirty when the checkout has any
change outside ``runs/``, untracked files included, so the target must run in
a git checkout. ``runs/`` is left out because a sign-off run with
``--record`` writes its record there before the package is listed. A failed pin or cell check stops the target. Every file but the
GDS comes out byte for byte the same from the same sources; the GDS differs
only in the dates that its records carry. The generated tables of this document are written again from the
current build by::

    make integration-doc

which rewrites ``doc/south_pins.rst`` and ``doc/integration_figures.rst``,
and runs the read-back first where its results are missing or older than
the package.
The IR-drop figures come from the whole sign-off runs and are copied by
hand. ``make handoff-selftest`` shows that the pin list fails on a swapped
and on a missing pin, that the cell report fails on cells outside the
list in a netlist and in a GDS, and that the read-back fails on a SPEF
without one net, on constraints with a reference pin that the netlist lacks,
on an abstract without one pin, on a netlist that its manifest entry does
not match and on a GDS whose top cell has another name.
