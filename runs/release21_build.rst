Release 2.1 build (T53 to T57, root map)
========================================

Release 2.0 kept the current root of a demoted label only in records beside
the list scan: the last joined entry of each partition, the slot-63 run of
each region and a table of the eight latest demotions. Any other demoted
label was looked up in ``u_uf``, which stopped the list scan. The arch case
of ``make merge-cost`` (16 nested arches in partition 1 whose left legs one
run joins, then 16 runs under the right legs and 30 new blobs) failed on
release 2.0's RTL at both ends of the queue depths:

::

    [merge_cost] cycle 88608: line arch T, RUN_DROPS1 29
    [merge_cost] cycle 90628: eject cols 520..747 area 3352 lines 33 high 3352 pos 0x002e0000 (not expected here)
    [merge_cost] case arch: RUN_DROPS1 29, LABEL_DROPS 0, 19 ejects of 46 expected, 4 wrong: FAIL
    [merge_cost] case arch: RUN_DROPS1 16, LABEL_DROPS 0, 30 ejects of 46 expected, 3 wrong: FAIL

The first line is at depth 4 and the last at depth 16. The chain of 15
parents that the long run leaves in ``u_uf`` cost the legs of labels 9 to 15
a lookup of 25 to 37 cycles each, against the 5 cycles that the
specification states.

Root map
--------

Commit 7d7a62d replaces the records and the lookup by a map of every
label's root in registers (``rtl/label_root_map.v``, specification "Blob
labeling"). Label *L* holds its root as the bits in which it differs from
*L*, in as many bits as *L* needs, 1,793 flops in all. In the cycle after a
union every label whose root is the higher root takes the lower one, and
the flattening makes every label its own root again. The arch case and the
other three cases then passed at depths 4 and 16, and the bench's runs and
coverage passed. The new cells did not fit the band that the floorplan
allowed:

::

    cells 436937 um2, scan growth 67162 um2, placed estimate 594836 um2, logic band 194.41 um at 67.5%
    Error: floorplan.tcl, 115 the band would hold the top's cells at 67.5%, over half

The first synthesis kept the demoted vector beside the map and loaded each
entry through a multiplexer. Reading the demoted flags from the map and
giving each entry a clock gate of its own brought the top to 392,930 um2
(release 2.0: 285,654 um2) and the band to 61.1%.

Trial T53
---------

T53 ran the top against release 2.0's partition (copied, not rebuilt), with
the floorplan's stop raised for the trial, in three attempts at 8 threads.

1. The map's flops on the labeler's gate, each loaded through a
   multiplexer: the placed top met setup with ideal clocks (+0.005 ns,
   0.94% of the placer's tiles overflowed), but the labeler's tree grew to
   2,878 sinks and reached them at up to 4.42 ns against the partitions'
   window of 3.04 to 3.32 ns. Setup read -3.355 ns after the tree stage,
   and the attempt was stopped.
2. One clock gate for each map entry, behind the labeler's gate: the tree
   builder put the 255 gates on one macro tree with the labeler's SRAM
   clock pins, which came 5.4 ns after the root (release 2.0: 2.6 ns).
   Setup read -2.290 ns after the tree stage, and the attempt was stopped.
3. The map's gates on the free clock (commit 6aed0e4), each a gated sink
   of its quadrant's tap like the merge queues' entry gates:

   ::

       slow corner: partitions' window 3.037 to 3.317 ns, top sinks 2.929 to 3.461 ns, flat range 0.532 ns
       mean clock arrival at the top's registers, slow corner: 3.173 ns

   Global routing had no overflow, with setup +0.055 ns and hold -0.041 ns
   after its repair (release 2.0's release run: +0.066 ns and +0.016 ns).
   The floorplan's stop went to 65% on that result. Detailed routing ended
   with no violation, but the routed top missed setup:

   ::

       u_label.u_runs_b.u_macro/B_MEN (RM_IHPSG13_2P_256x32_c2_bm_bist)   10.74   11.26   -0.51 (VIOLATED)
       u_label.u_blobs.u_macro/A_MEN (RM_IHPSG13_1P_256x64_c2_bm_bist)   10.72   11.06   -0.34 (VIOLATED)
       u_label.u_uf.u_macro/B_DIN[6] (RM_IHPSG13_2P_256x16_c2_bm_bist)   11.69   11.90   -0.21 (VIOLATED)
       u_label.root_label[6]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.97   11.11   -0.14 (VIOLATED)

Each path started at an entry one-hot register, whose 144 loads took seven
buffers and 1.5 ns, ran through the map's select (2.8 ns) and then through
a compare of the 8-bit root into a memory enable: the flattening's list
write compared the root with the label, the blob fetch waited for the root
compare of a new root or a union, and the union wrote ``u_uf`` from the
compare. Commit 834394c selects the demoted flag from the map's demoted
vector as the in-use flag is, fetches the root's blob word for every joined
entry and merges only that of a new root or a union, writes a union into
``u_uf`` a cycle later from the demotion registers, and selects half of the
root's bits by the high nibble first, which halves the load of the low
nibble's lines. No run takes a cycle more (``make merge-cost``).

Trials T54 and T55
------------------

T54 (commit 834394c) met the tree stage at -0.868 ns after its repair, but
its global route ended with 161 tracks of overflow (GRT-0116). The gcells
one track short lay on two cut lines across the band, at x = 1,800 um and
at 3,010 to 3,050 um, and the demand had risen from T53's 504,217 to
531,332:

::

    Metal3          543884        201401           37.03%             1 /  0 /  5
    Metal5          701303        201568           28.74%             1 /  1 / 22
    TopMetal1          75039          4503            6.00%             0 /  4 / 134
    Total          2057111        531332           25.83%             2 /  5 / 161
    [ERROR GRT-0116] Global routing finished with congestion.

T54 had added a 256:1 select of the demoted vector for the flattening's
write. Commit 77c7b8f took it out again and wrote a flattened entry a cycle
after its read instead, which keeps the root compare off the list's write
enable. T55 met the tree stage at -0.298 ns, but its global route ended
with 317 tracks of overflow (Metal5 99, TopMetal1 202) at x = 2,894 to
3,082 um, the east end of the SRAM row. A count of the placed cells in
500 um bins showed the cause: the placer had put the whole root map at
x = 2,500 to 4,900 um, east of the SRAM row where the band is tallest, and
the labeler's other cells at 1,000 to 2,500 um. The map's 256 demoted bits,
which the flattening reads to free labels, crossed the band over the SRAM
row to the in-use flags. A global route of T55's tree database with the
layer adjustments of Metal3, Metal5 and TopMetal1 lowered to 0.2, 0.05 and
0.05 still left 145 (not committed). Commit 19366af sets a demoted flag
for each union beside the in-use flags, as release 2.0 did, so that only
the map's one-hot, union and root nets leave it.

Trial T56 and the release run
-----------------------------

T56 (commit 19366af) placed the band at 63.0% and met the tree stage at
-0.431 ns after its repair. Its global route had no overflow at the lowest
demand of the four trials (497,624), with setup -0.001 ns and hold
+0.030 ns after the repair, and the routed rounds trimmed the top's tree
into the partitions' window:

::

    trim: partition pins 1.209 to 1.217 ns, latest top sink 3.133 ns, -0.027 ns after the window
    trim: window 2.919 to 3.139 ns within the margin

The routed top met setup by +0.104 ns and hold by +0.070 ns. Its worst
setup paths end at the enables of the root map's clock gates, from the
demotion registers through each entry's compare:

::

    u_label.u_roots.g_entry[90].u_gate.u_cell/GATE (sg13g2_slgcp_1)   10.27   10.17    0.10 (MET)
    u_label.merge_pending$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.75   10.60    0.15 (MET)

The release run was ``make signoff`` at commit 19366af in the clone's build
folder, from 02:40:50 to 04:32:05 UTC (1 h 51 min 15 s at 8 threads), and
it ended in ``signoff: PASS``. The same command at commit 77c7b8f had built
the partition in that folder and was stopped once its top was seen to
overflow in T55; the partition's sources and scripts are the same at both
commits, so make took its stages as they stood, ran the partition's
sign-off again and built the top from its synthesis. The partition's final
netlist and DEF are the same files as release 2.0's (P42), byte for byte.

::

    SIGNOFF PASS fbd_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fbd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    insertion target flat sink range                          0.262 ns, limit 0.600 ns: PASS
    [ir] part + top: 0.851% at full load, 1.063% at 1.25 times (limit 2.00%)
    signoff: PASS

S38 read setup +0.104 ns and hold +0.070 ns, 177.20 mW in sign-off's
workload (release 2.0: 174.67 mW), no DRC item (2,228 s) and a static drop
of 0.443%. The mutant draw left one survivor, ``free_found`` never reset,
as before. Every own check passed: flat timing +0.104 ns and +0.061 ns
(func), +0.690 ns and +0.061 ns (shift); top registers at a mean of
3.012 ns; idle and partial-load power 7.5% and 30.7% of 105.513 mW; flops
behind gates 98.79%; every scan chain out after its length (the top's four
clk chains 1,186, 1,186, 1,186 and 1,184 flops); ``make merge-cost`` with
the arch case at both depths.

After the run, ``make handoff`` in the same clone wrote both levels' views
and read them back (manifest release 2.1 at 19366af, 04:32:54 to 04:35:11 UTC),
and ``make pin-map spare-table`` wrote the pin map (unchanged) and the
spare tables (the top's 92 groups). The integration notes' other figures
were measured on the same build afterwards (section Integration figures).

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells
     - Band
     - After tree stage
     - After global route
     - Routed
   * - Release 2.0 (T52)
     - 285,654 um2
     - 44.3%
     - -0.972 ns
     - +0.066 ns
     - +0.194 ns
   * - T53, attempt 3
     - 392,930 um2
     - 61.1%
     - -1.205 ns
     - +0.055 ns
     - -0.514 ns
   * - T56
     - 403,258 um2
     - 63.0%
     - -0.431 ns
     - -0.001 ns
     - +0.104 ns

Integration figures
-------------------

The integration notes' figures of both levels were taken afterwards from
the release run's build folder (T57 over P43, with the exports of S38 and
S37), in a clean clone of commit 7899693, whose scripts and make files are
those of 19366af (the later commits change documents and run records
only). No flow or sign-off stage ran. The project's targets, from 05:46 to
05:53 UTC on 2026-12-28 at four threads or fewer:

- ``make clock-insertion`` (slow and fast corners, flat, on sign-off's
  netlists and wires): the top's 4,742 ``clk`` registers at a mean of
  3.012 ns (2.920 to 3.132) slow and 1.297 ns (1.237 to 1.378) fast, the
  partition pins at 1.209 to 1.218 ns slow, ``hclk`` at 0.842 ns slow;
  every ``clk`` register of both levels between 2.872 and 3.134 ns slow.
- ``make part-latency``: the partition's latency table is release 2.0's to
  the picosecond (slow mean 1.783 ns, 1.690 to 1.942 ns over all sinks).
- ``make scan-shift``: 530, 530, 530 and 528 flops in each partition;
  1,186, 1,186, 1,186 and 1,184 on the top's own ``clk`` chains and 108
  on ``hclk``; every chain out after exactly its length.
- ``make tap-currents``: each rail carries 147.67 mA at sign-off's power
  (177.20 mW), the largest tap 36.82 mA. The notes' last column is the same
  script with ``--scale 1.8949``, 1.25 times the slow corner's ratio of the
  full-load window to the whole run in the release run's power figures
  (219.571 over 144.844 mW, 1.516): 279.8 mA a rail, at most 69.77 mA a tap.
- ``make ir-sum``: 0.106% (S37) and 0.443% (S38), 0.851% at full load and
  1.063% at 1.25 times.
- ``make pin-map``: ``doc/pin_map.rst`` came out unchanged.

Read from the run's files: the wire lengths of each layer from sign-off's
reports (top 3,645,382 um in all; the partition's equal release 2.0's), the
instance counts of the physical netlists from the hand-off logs (88,045 in
the top, 81,127 in the partition), the clock transitions from the release
run's ``make clock-slew`` (worst 0.150 ns at ``clkdelay_8/A`` in the
partition, 0.348 ns at ``clock_root/A`` in the top, slow corner),
``make top-tm2-spacing``'s report on T57 (PASS), the floorplan log (cells
403,258 um2, scan growth 67,728 um2, placed estimate 555,763 um2, band
194.41 um at 63.0%, 90.2% of the core at the floorplan) and the final
stage's log (8,177,552 um2, 93.0% of the core routed).

The stricter copy of the kit's antenna deck (the recipe in the sign-off
command's ``help closing``, which counts only a diode joined on or below
the charged layer) ran on both final GDS files as a probe, not a project
check: no item in the partition (05:53 to 05:56 UTC) and none in the top
with the partition merged (05:53 to 06:02 UTC).

The antenna figures of the hand-off abstracts are those that ``make
handoff`` printed as it wrote them (``flow/handoff/abstract_pins.py``):
top inputs 0 to 2.9016 um2 of gate area (245 inputs, 0 on the three unread
ones) and 0.7086 um2 of diffusion on all 151 outputs; the partition's as
release 2.0's.

Four figures have no target and were measured with the short scripts
below, kept here so that they can be run again from the clone's root (the
two netlist scripts read the netlists with ``scripts/netlist.py``):

- The diodes on the inputs of the hand-off abstracts: in the top 2.0154 to
  10.0770 um2 on 115 inputs, in the partition 2.0154 to 4.0308 um2 on all
  187. On release 2.0's abstracts the script gives the figures that the
  notes carried for release 2.0 (124 inputs, up to 8.0616 um2).
- The top's slack at the fast corner with the slow corner's constraints
  (hand-off views): setup +1.7486 ns with its own file, +1.7399 ns with
  the slow one; worst hold +0.0700 ns with either (an ``hclk`` path); at
  ``eject_pos[12]`` the hold slack falls from +0.1829 to +0.1750 ns.
- The cells at the partition's ports (final netlist): 105 inputs drive a
  ``sg13g2_buf_4``, 79 a ``sg13g2_dlygate4sd3_1`` (which drives the buffer
  on 6 and the input register on 73), ``clk`` the root gate, ``rst_n`` a
  ``sg13g2_buf_2`` and ``scan_en`` a ``sg13g2_buf_8``; all 67 outputs
  leave through a ``sg13g2_buf_4``.
- The tie cells on the SRAM pins (final netlists): in the top 142, 254, 254
  and 142 pins each with a tie cell of its own; in the partition 256 tied
  pins a bank on 61 tie cells, at most eight pins to a cell.

The last two corrected statements that the notes had carried over from
release 1.0's partition (every input with a ``sg13g2_buf_4``, 77 of them
behind a delay cell; a tie cell for each of a bank's 256 pins); neither is
true of the partition of release 2.0 or 2.1.

::

    # input_diodes.py ABSTRACT: diode area on the input pins of a hand-off abstract
    import re, sys
    PIN_PATTERN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.S | re.M)  # as in flow/handoff/abstract_pins.py
    areas = [float(diode.group(1)) for name, body in PIN_PATTERN.findall(open(sys.argv[1]).read())
             if "DIRECTION INPUT ;" in body and (diode := re.search(r"ANTENNADIFFAREA (\S+)", body))]
    print(f"{len(areas)} inputs with a diode: {min(areas):.4f} to {max(areas):.4f} um2")

::

    # sdc_swap.tcl: CORNER=fast SDC_CORNER=slow openroad -no_init -exit sdc_swap.tcl
    source flow/common/kit.tcl
    set folder build/handoff/fbd_top
    set part_folder build/handoff/fbd_part
    set corner $::env(CORNER)
    set sdc_corner $::env(SDC_CORNER)
    set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
    read_lef $kit_dir/lef/sg13g2_tech.lef
    read_lef $kit_dir/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
    read_lef $part_folder/fbd_part.lef
    define_corners $corner
    lassign [dict get $corner_views $corner] cell_ending sram_ending
    read_liberty -corner $corner $kit_dir/lib/sg13g2_stdcell_$cell_ending.lib
    foreach macro $macros { read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_ending.lib }
    read_liberty -corner $corner $part_folder/fbd_part_$corner.lib
    read_verilog $folder/fbd_top.v
    link_design fbd_top
    read_sdc $folder/fbd_top_$sdc_corner.func.sdc
    read_spef $folder/fbd_top_$corner.spef
    puts [format "swap: func at %s with the %s constraints: setup %.4f ns, hold %.4f ns" \
        $corner $sdc_corner [worst_slack -max] [worst_slack -min]]
    report_checks -from [all_inputs] -path_delay min -format end -group_path_count 2 -digits 4
    report_checks -to [all_outputs] -path_delay min -format end -group_path_count 2 -digits 4

::

    # port_cells.py NETLIST: the cells that each input drives and that drive each output
    import sys
    from collections import Counter
    sys.path.insert(0, "scripts")
    import netlist
    OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
    module = next(iter(netlist.read_netlist(sys.argv[1]).values()))
    driver, loads = {}, {}
    for cell, name, connections in module.instances:
        for pin, nets in connections.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = (cell, name)
                elif cell != "sg13g2_antennanp":
                    loads.setdefault(net, []).append((cell, name))
    def cells_on(net):
        return tuple(sorted({cell for cell, _ in loads.get(net, [])}))
    inputs = [bit for bit, direction in module.port_bits() if direction == "input"]
    outputs = [bit for bit, direction in module.port_bits() if direction == "output"]
    print(len(inputs), "inputs, cells they drive:", dict(Counter(cells_on(bit) for bit in inputs)))
    print(len(outputs), "outputs, drivers:", dict(Counter(driver.get(bit, ("none",))[0] for bit in outputs)))
    outputs_of = {}
    for net, (cell, name) in driver.items():
        outputs_of.setdefault(name, []).append(net)
    behind = Counter()
    for bit in inputs:
        for cell, name in loads.get(bit, []):
            if cell.startswith("sg13g2_dlygate"):
                behind[tuple(sorted({c for net in outputs_of.get(name, []) for c in cells_on(net)}))] += 1
    print("behind the delay cells:", dict(behind))

::

    # tie_cells.py NETLIST: tie cells on the pins of each SRAM
    import sys
    from collections import Counter
    sys.path.insert(0, "scripts")
    import netlist
    module = next(iter(netlist.read_netlist(sys.argv[1]).values()))
    tie_of = {nets[0]: name for cell, name, connections in module.instances
              for pin, nets in connections.items() if pin in ("L_HI", "L_LO")}
    for cell, name, connections in module.instances:
        if cell.startswith("RM_"):
            pins_of_tie = Counter(tie_of[net] for nets in connections.values() for net in nets if net in tie_of)
            print(f"{name}: {sum(pins_of_tie.values())} tied pins, {len(pins_of_tie)} tie cells, "
                  f"at most {max(pins_of_tie.values())} pins to a cell")
