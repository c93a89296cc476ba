Release run with the bench's zero-bit check (P44, S39, T58, S40)
================================================================

The bench now checks every read that ends with OKAY for the bits that the
interface specifies to read 0 (*Bianca-FBD verification*, section Exact
cases). The check changes what the twelve runs judge, and sign-off runs
them on both levels' netlists as well as on the RTL, so the whole design
was rebuilt and signed off again with it. The RTL, constraints and flow are
those of release 2.1.

The run was ``make signoff`` at commit 1ad340d in a fresh clone whose build
folder was empty, at 8 threads, 15:11:59 to 18:20:05 UTC (3 h 8 min). CI ran
beside it for its first 24 minutes. The log ends with:

::

    SIGNOFF PASS fbd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fbd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: fbd_part PASS
    signoff: fbd_top PASS
    signoff-own: PASS
    signoff: PASS

The bench passed on the RTL and in every gate-level run:

::

    PASS  bench        15 of 15 items passed, 253 s      (fbd_part, through the top's bench)
    PASS  gatesim      24 of 24 items passed, 412 s      (fbd_part)
    PASS  bench        16 of 16 items passed, 143 s      (fbd_top)
    PASS  gatesim      24 of 24 items passed, 657 s      (fbd_top)

Every figure that sign-off recorded equals release 2.1's (S37 and S38), so
``runs/signoff.csv`` came out unchanged, and the routed top's picture is
byte for byte ``runs/release21_fbd_top_routed.png``. The partition's picture
differs in its bytes from ``runs/p39_fbd_part_routed.png``, which was not
looked into further, because its netlist figures, wire length and cell area
are recorded equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (S37, S38)
     - This run (S39, S40)
   * - Partition setup, hold
     - +0.157 ns, +0.061 ns
     - +0.157 ns, +0.061 ns
   * - Top setup, hold
     - +0.104 ns, +0.070 ns
     - +0.104 ns, +0.070 ns
   * - Sign-off power, partition and top
     - 41.227 mW, 177.20 mW
     - 41.227 mW, 177.20 mW
   * - Flat timing, func and shift setup
     - +0.104 ns, +0.690 ns
     - +0.104 ns, +0.690 ns
   * - IR drops added at 1.25 times full load
     - 1.063%
     - 1.063%
   * - Idle and partial standard-cell power, slow
     - 7.5% and 30.7% of 105.513 mW
     - 7.5% and 30.7% of 105.513 mW
   * - Partition pin spread, flat clock range, top mean
     - 0.009 ns, 0.262 ns, 3.012 ns
     - 0.009 ns, 0.262 ns, 3.012 ns

Each case check that must fail did fail (utilization, latency range, power
figures, clock targets, TopMetal2 spacing, spare groups). ``make handoff`` was
not run after this build.
