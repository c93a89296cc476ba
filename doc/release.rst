Bianca-FBD release notes
========================

Release 1.1 (in trial, not released)
------------------------------------

Release 1.1 makes the idle closing time programmable. The new register
``IDLE_CLOSE`` (0x03C, bits [19:0], reset 0x0000_1080) holds the number of
``clk`` cycles after the last accepted ``det_sol`` at which the labeler
closes every open blob, when no line is open. With its reset value the
design behaves as release 1.0 to the cycle. Raise it on a slow belt: below a
line rate of about 28.4 kHz release 1.0 closes every blob between two lines,
so one object is reported as a series of one-line blobs, each usually under
``MIN_AREA`` and so never ejected. The largest value, 1,048,575 cycles,
covers line rates down to about 115 Hz.

Notes for software:

* A written value is compared from the second cycle after the write. A value
  at or below the count reached then closes at once (when no line is open),
  and a value above it when the count gets there. The count never wraps.
* Values 0 to 2 close the blobs after every line whose next line comes
  later than the labeler's end-of-line work; values below the line spacing
  split objects as release 1.0 does on a slow belt.
* ``ID`` still reads 0x4642_0001. Release 1.0 reads 0 at 0x03C and ignores
  writes there, so software can tell the releases apart by writing and
  reading ``IDLE_CLOSE``.
* No boundary case of the new bench runs showed a fault that release 1.0
  also has.

The layout is an ECO on release 1.0's top (run S29): the partition, its
views and every released cell of the top keep their places. Release 1.1 is
not signed off yet; see the README's "What is open" and the run record
``runs/eco1_idle_close.rst``.

Release 1.0
-----------

Release 1.0 hands over ``fbd_top``, the foreign-body detection block, with
its four copies of the hardened partition ``fbd_part``, in IHP SG13G2 at
120 MHz. Its layout is that of runs S28 (partition) and S29 (top), built by
``make signoff`` from an empty build folder at commit 700ed18 (08:07 to
10:02 UTC, 1 h 55 min of wall time at 8 threads). The sign-off command gave
SIGNOFF PASS to both levels, and every check of the project's own passed on
the same build. The runs are described in the run record "Guard slots, the
top's repair rounds and the release build" and listed in *Bianca-FBD runs*.
Later commits change documents and run records only.

What is signed off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Partition, every check of the sign-off command
     - SIGNOFF PASS, 29 checks
     - S28
   * - Top, every check of the sign-off command
     - SIGNOFF PASS, 30 checks
     - S29
   * - Setup and hold, partition
     - +0.169 ns slow, +0.031 ns fast
     - S28
   * - Setup and hold, top
     - +0.195 ns slow, +0.045 ns fast
     - S29
   * - Scan shift, flat timing, power figures, summed IR drop, routed
       utilization, clock-tree transition, TopMetal2 spacing, gated flops,
       run latency and SRAM enables
     - every check passes
     - ``make signoff`` of S28 and S29

The stricter copy of the kit's antenna deck, which sign-off does not apply,
marks no gate of either level over 200 (probe on the release GDS, run record
above).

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
describe each file (Hand-off views). It ran after the release run and read
every view back.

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
     - 223.37
     - 109.32
     -
     - 272.78
   * - Partial
     - 61.86 (estimate)
     - 33.32
     - 30.5% (limit 40%)
     - 75.49 (estimate)
   * - Idle
     - 7.80
     - 7.77
     - 7.1% (limit 15%)
     - 9.53

The figures come from the ``make power-figures`` run of the release build
on the netlists and wires of S28 and S29, with the activity of the testbench
runs ``+test=workload``, ``+test=partial`` and ``+test=idle``. The
partial-load whole-design figures are estimates, because they take the
SRAMs' energy per clock edge from full load. Sign-off's own power run reads
180.88 mW for the whole workload run at typical, and the project's run of
the same workload 180.53 mW (-0.2%).

What is open
~~~~~~~~~~~~

- The partition's hold margin is +0.031 ns at the fast corner, below the
  +0.034 ns of S5, on a scan data input that the routed repair had timed by
  wire-load estimates.
- The routed repair stages time the nets that they add by the library's
  wire-load model, so a round's own reading is optimistic.
- The top's global route stage stopped once with GRT-0232 in a trial at
  6 threads (T33); the cause was not traced.
- The hand-off views were read back in OpenROAD and KLayout, and no
  chip-level LVS or antenna check has been run with them.
