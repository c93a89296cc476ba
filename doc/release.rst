Bianca-FBD release notes
========================

Release 1.0
-----------

Release 1.0 hands over ``fbd_top``, the foreign-body detection block, with
its four copies of the hardened partition ``fbd_part``, in IHP SG13G2 at
120 MHz. Both levels are signed off: ``make signoff`` rebuilt them from an
empty build folder with the scripts of commit c3ef34b and ended in
``signoff: PASS`` after 2 h 33 min of wall time in two invocations (the run record gives both). The sign-off command gave SIGNOFF PASS
to the partition (run S18) and to the top (run S19), and every check of the
project's own passed on the same build. The runs are described in the run
record "Closure from an empty build folder" and listed in *Bianca-FBD
runs*.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Partition, every check of the sign-off command
     - SIGNOFF PASS, 29 checks
     - S18
   * - Top, every check of the sign-off command
     - SIGNOFF PASS, 30 checks
     - S19
   * - Setup and hold, partition
     - +0.043 ns slow, +0.029 ns fast
     - S18
   * - Setup and hold, top
     - +0.002 ns slow, +0.040 ns fast
     - S19
   * - Scan shift, flat timing, power figures, summed IR drop, routed
       utilization, clock-tree transition, TopMetal2 spacing, gated flops,
       run latency and SRAM enables
     - every check passes
     - ``make signoff`` of the release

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
     - 223.63
     - 109.57
     -
     - 273.13
   * - Partial
     - 62.05 (estimate)
     - 33.51
     - 30.6% (limit 40%)
     - 75.76 (estimate)
   * - Idle
     - 7.98
     - 7.94
     - 7.2% (limit 15%)
     - 9.77

The figures come from the release's ``make power-figures`` run on the
netlists and wires of S18 and S19, with the activity of the testbench runs
``+test=workload``, ``+test=partial`` and ``+test=idle``. The partial-load
whole-design figures are estimates, because they take the SRAMs' energy per
clock edge from full load. Sign-off's own power run reads 181.21 mW for the
whole workload run at typical, and the project's run of the same workload
180.87 mW (-0.2%).

What is open
~~~~~~~~~~~~

- A stricter copy of the kit's antenna deck marks 11 gates between 200.1
  and 273.6 against 200 (sign-off's antenna check passes). The release is
  rebuilt once they are fixed.
- The top's setup margin is +0.002 ns, because its antenna repair stage
  runs after the last timing repair.
- The hand-off views were read back in OpenROAD and KLayout, and no
  chip-level LVS or antenna check has been run with them.
