Bianca-FBD release notes
========================

Release 1.0
-----------

Release 1.0 hands over ``fbd_top``, the foreign-body detection block, with
its four copies of the hardened partition ``fbd_part``, in IHP SG13G2 at
120 MHz. It is not yet marked. Its candidate is the rebuilt layout of runs
S23 (partition) and S24 (top), built by ``make signoff`` from an empty build
folder at commit bf5ec92 and continued at commit c1fbf07, which kept every
stage whose inputs had not changed (2 h 48 min of wall time in two
invocations). The sign-off command gave SIGNOFF PASS to both levels, and
every check of the project's own passed on the same build. The runs are
described in the run record "Antenna margin and the release rebuild" and
listed in *Bianca-FBD runs*. The release is marked once the antenna gate
listed below is fixed and ``make signoff`` has run from an empty build
folder at one commit.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Partition, every check of the sign-off command
     - SIGNOFF PASS, 29 checks
     - S23
   * - Top, every check of the sign-off command
     - SIGNOFF PASS, 30 checks
     - S24
   * - Setup and hold, partition
     - +0.082 ns slow, +0.043 ns fast
     - S23
   * - Setup and hold, top
     - +0.251 ns slow, +0.043 ns fast
     - S24
   * - Scan shift, flat timing, power figures, summed IR drop, routed
       utilization, clock-tree transition, TopMetal2 spacing, gated flops,
       run latency and SRAM enables
     - every check passes
     - ``make signoff`` of S23 and S24

The RTL is unchanged since its freeze at commit afee9e5.

Hand-off views
~~~~~~~~~~~~~~

Build the views with ``make handoff`` after ``make signoff``. The target
runs no flow stage. It writes ``build/handoff/fbd_part`` and
``build/handoff/fbd_top``, each with the GDS, the logical and physical
netlists, the LEF abstract with antenna figures on every signal pin, the
Liberty models at the slow, typical and fast corners, the SPEF of each
corner, the SDC of each mode and corner and a manifest of checksums, and it
reads every view back before it writes the manifest. The integration notes
describe each file (Hand-off views).

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Load
     - Whole design, slow (mW)
     - Standard cells, slow (mW)
     - Standard cells against full load, slow
     - Whole design, typical (mW)
   * - Full
     - 223.71
     - 109.65
     -
     - 273.23
   * - Partial
     - 62.04 (estimate)
     - 33.50
     - 30.6% (limit 40%)
     - 75.74 (estimate)
   * - Idle
     - 7.93
     - 7.90
     - 7.2% (limit 15%)
     - 9.70

The figures come from the ``make power-figures`` run of the same build on
the netlists and wires of S23 and S24, with the activity of the testbench
runs ``+test=workload``, ``+test=partial`` and ``+test=idle``. The
partial-load whole-design figures are estimates, because they take the
SRAMs' energy per clock edge from full load. Sign-off's own power run reads
181.27 mW for the whole workload run at typical, and the project's run of
the same workload 180.93 mW (-0.2%).

What is open
~~~~~~~~~~~~

- A stricter copy of the kit's antenna deck marks one gate at 223.0
  against 200, inside the bank ``u_bank_e0_var`` of each partition, whose
  guard diode was legalized about 40 um from its pin (sign-off's antenna check
  passes). Every gate of the top is under 200.
- The candidate was built in two invocations of ``make signoff``. A run
  from an empty build folder at one commit is owed.
- The hand-off views were read back in OpenROAD and KLayout, and no
  chip-level LVS or antenna check has been run with them.
