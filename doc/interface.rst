Bianca-FBD interface
====================

This document lists every port and register of both levels. The behaviour
behind them is in the specification (*Bianca-FBD specification*). All
``clk`` ports are sampled and driven on the rising edge of ``clk``, and all
``cfg_*`` ports on the rising edge of ``hclk``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 120 MHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, at least 80 ns
   * - ``hclk``
     - in
     -
     - Fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - async
     - Fabric reset, active low, at least 80 ns
   * - ``det_data[127:0]``
     - in
     - ``clk``
     - One beat: lane *q* in bits 32q+31 to 32q, energy 0 in the low half
   * - ``det_valid``
     - in
     - ``clk``
     - Beat valid
   * - ``det_sol``
     - in
     - ``clk``
     - Line start, one cycle, two cycles before the first beat
   * - ``det_line_ready``
     - out
     - ``clk``
     - The receiver may start a line
   * - ``belt_pos[31:0]``
     - in
     - ``clk``
     - Belt position, sampled one cycle after an accepted ``det_sol``
   * - ``eject_valid``
     - out
     - ``clk``
     - One-cycle strobe: an eject
   * - ``eject_pos[31:0]``
     - out
     - ``clk``
     - Belt position of the blob's last line
   * - ``eject_col_first[10:0]``
     - out
     - ``clk``
     - First global column of the blob
   * - ``eject_col_last[10:0]``
     - out
     - ``clk``
     - Last global column of the blob
   * - ``eject_area[15:0]``
     - out
     - ``clk``
     - Pixel count, saturating
   * - ``eject_lines[11:0]``
     - out
     - ``clk``
     - Line count of the blob, modulo 4,096
   * - ``eject_high[11:0]``
     - out
     - ``clk``
     - High pixel count, saturating
   * - ``cfg_hsel``
     - in
     - ``hclk``
     - AHB-Lite slave select
   * - ``cfg_haddr[15:0]``
     - in
     - ``hclk``
     - Byte address
   * - ``cfg_htrans[1:0]``
     - in
     - ``hclk``
     - Transfer type, NONSEQ and SEQ start a transfer
   * - ``cfg_hwrite``
     - in
     - ``hclk``
     - Write
   * - ``cfg_hsize[2:0]``
     - in
     - ``hclk``
     - Only 32-bit transfers (2) are supported, others get ERROR
   * - ``cfg_hwdata[31:0]``
     - in
     - ``hclk``
     - Write data, in the data phase
   * - ``cfg_hready``
     - in
     - ``hclk``
     - Previous transfer complete on the bus
   * - ``cfg_hreadyout``
     - out
     - ``hclk``
     - This slave's transfer complete
   * - ``cfg_hresp``
     - out
     - ``hclk``
     - ERROR when 1
   * - ``cfg_hrdata[31:0]``
     - out
     - ``hclk``
     - Read data
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     -
     - Scan mode, bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in[20:0]``
     - in
     -
     - Chain inputs: 4p+k for chain *k* of partition *p*, 16 to 19 top ``clk``
       chains, 20 top ``hclk`` chain
   * - ``scan_out[20:0]``
     - out
     -
     - Chain outputs, numbered as ``scan_in``

Partition ports
---------------

The partition ``fbd_part`` is driven only by the top. Port budgets are
derived in the integration notes (*Bianca-FBD integration notes*).

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, entering the root clock gate
   * - ``rst_n``
     - in
     - Core reset, already released in step with ``clk`` by the top
   * - ``scan_en``
     - in
     - Scan enable, also the clock gate's test enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Four scan chains
   * - ``pix_sol``
     - in
     - Registered ``det_sol`` of an accepted line. Opens the root clock gate.
   * - ``pix_learn``
     - in
     - With ``pix_sol``: the line is a learn line
   * - ``pix_valid``
     - in
     - Pixel present, in the 512 cycles from two cycles after ``pix_sol``
   * - ``pix_data[31:0]``
     - in
     - Energy 0 in bits 15 to 0, energy 1 in bits 31 to 16
   * - ``ctl_k_low[15:0]``, ``ctl_k_high[15:0]``
     - in
     - ``K_LOW`` and ``K_HIGH``
   * - ``ctl_var_init[31:0]``, ``ctl_var_min[31:0]``
     - in
     - ``VAR_INIT`` and ``VAR_MIN``
   * - ``ctl_shift_init[3:0]``
     - in
     - ``SHIFT_INIT``
   * - ``mem_req``
     - in
     - Bank access request, held high until ``mem_ack``
   * - ``mem_write``
     - in
     - Write when 1, read when 0, held with ``mem_req``
   * - ``mem_addr[10:0]``
     - in
     - Bank in bits 10 to 9 (0 energy 0 mean, 1 energy 0 variance, 2 energy 1
       mean, 3 energy 1 variance), column in bits 8 to 0
   * - ``mem_wdata[31:0]``
     - in
     - Write data, held with ``mem_req``
   * - ``mem_ack``
     - out
     - One-cycle strobe: the access is done. ``mem_req`` falls in the next
       cycle.
   * - ``mem_rdata[31:0]``
     - out
     - Read data, valid with ``mem_ack``
   * - ``run_valid``
     - out
     - One-cycle strobe: a run
   * - ``run_eol``
     - out
     - One-cycle strobe: the end-of-line mark, never in the same cycle as
       ``run_valid``
   * - ``run_start[8:0]``, ``run_end[8:0]``
     - out
     - First and last local column of the run
   * - ``run_high[9:0]``
     - out
     - High count of the run, or with ``run_eol`` the number of interior runs
       dropped in the line

Configuration and status registers
----------------------------------

Every register is 32 bits wide and is reached by 32-bit transfers on the AHB
port. All live in the ``clk`` domain. Bits outside a register's listed
fields read 0 and ignore writes, and so do unlisted addresses. Counters
(access RC) are 16-bit and saturate at 65,535 unless stated. A write of any
value to a counter clears it, and a read leaves it unchanged. A read returns
the value after every earlier write has taken effect.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4642_0001
     - Design identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: lines may be accepted. [1] ``LEARN``: write 1 to make
       the next accepted line a learn line. Reads 1 until that line is
       accepted. Writing 0 has no effect on a pending request.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``LINE_READY``, the value of ``det_line_ready``. [1] ``LEARNED``, a
       learn line was accepted since the core reset. [2] ``LABELER_BUSY``.
       [5:4] ``LINES_OPEN``, 0 to 2.
   * - 0x00C
     - ``K_LOW``
     - RW
     - 0x0000_2424
     - [7:0] energy 0, [15:8] energy 1, unsigned 6.2 (reset 9.0)
   * - 0x010
     - ``K_HIGH``
     - RW
     - 0x0000_6464
     - [7:0] energy 0, [15:8] energy 1, unsigned 6.2 (reset 25.0)
   * - 0x014
     - ``VAR_INIT``
     - RW
     - 0x0000_1000
     - [31:0] variance loaded by a learn line
   * - 0x018
     - ``VAR_MIN``
     - RW
     - 0x0000_0040
     - [31:0] variance floor
   * - 0x01C
     - ``SHIFT_INIT``
     - RW
     - 0x0000_0004
     - [3:0] filter shift loaded by a learn line
   * - 0x020
     - ``MIN_AREA``
     - RW
     - 0x0000_0010
     - [15:0] smallest blob area that is ejected
   * - 0x024
     - ``LINE_COUNT``
     - RO
     - 0
     - Lines accepted since the core reset, 32 bits, wrapping
   * - 0x028
     - ``EJECT_COUNT``
     - RC
     - 0
     - Ejects issued
   * - 0x02C
     - ``LABEL_DROPS``
     - RC
     - 0
     - Runs and joined runs dropped for lack of a free label
   * - 0x030
     - ``ERR_SOL``
     - RC
     - 0
     - Rejected ``det_sol``
   * - 0x034
     - ``ERR_STRAY``
     - RC
     - 0
     - Beats outside a line window
   * - 0x038
     - ``ERR_MISSING``
     - RC
     - 0
     - Missing beats inside a line window
   * - 0x03C
     - ``IDLE_CLOSE``
     - RW
     - 0x0000_1080
     - Release 1.1. [19:0] idle closing time in ``clk`` cycles, counted from
       the last accepted ``det_sol`` (reset 4,224, the fixed time of release
       1.0). See idle closing in the
       specification for the outcome of every value. In release 1.0 the
       address is unlisted: it reads 0 and ignores writes.
   * - 0x040 + 4p
     - ``RUN_DROPS``\ *p*
     - RC
     - 0
     - Runs of partition *p* dropped by its 62-run limit or a full merge queue

Configuration registers (``K_LOW`` to ``MIN_AREA``) are read by the pipeline
in every cycle. Write them while no line is open. A write during a line takes
effect from an unspecified column of that line.

Memory windows
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Address
     - Memory
     - Word
   * - 0x4000 + 4i
     - ``u_runs_a`` entry *i*
     - [8:0] first column, [17:9] last column, [25:18] label
   * - 0x4400 + 4i
     - ``u_runs_b`` entry *i*
     - as ``u_runs_a``
   * - 0x4800 + 4i
     - ``u_uf`` entry *i*
     - [7:0] parent, [8] line parity of the last run received
   * - 0x5000 + 8i
     - ``u_blobs`` entry *i*, low word
     - [15:0] area, [26:16] first column, bits 4 to 0 of last column in [31:27]
   * - 0x5004 + 8i
     - ``u_blobs`` entry *i*, high word
     - [5:0] bits 10 to 5 of last column, [17:6] first line, [29:18] high count
   * - 0x8000 + 0x2000p + 0x800b + 4c
     - bank *b* of partition *p*, column *c*
     - as in the specification (mean and shift, or variance)

The run list entry index *i* is 64 times the region (partition) plus the slot.
Bits outside the listed fields ([31:26] of a run list entry, [15:9] of a
``u_uf`` entry and [31:30] of a blob entry's high word) keep what a window
write gives them, and the labeler writes them 0. Bits 31 to 16 of a ``u_uf``
read are 0.
A 64-bit blob entry is written 32 bits at a time with the SRAM's bit mask.
SRAM words keep their contents through a reset, so a word that neither the
design nor a register write has written since power-up reads as an undefined
value, with an OKAY response.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Register access and pixels on one bank word
     - The access waits until no pixel is in the partition's pipeline and no
       line start is pending. It is ordered after the line in flight and
       before the next. A write then changes the model for the next line.
   * - Register access and the labeler on a top SRAM
     - The access waits until the labeler is idle, and is ordered between
       two labeler operations.
   * - AHB transfer and ``rst_n``
     - A transfer whose acknowledge the fabric side has seen before it sees
       the core reset completes with OKAY and the value from before the
       reset. Any other transfer that meets a core reset gets ERROR. A write
       may or may not have been performed before the reset, which then
       clears it anyway.
   * - AHB transfer and ``hresetn``
     - The transfer is abandoned. The core performs it once, with its own
       address and data, or not at all. The next transfer after the release
       waits until the core has finished the abandoned one, which for a
       memory window waiting for its grant can take up to one line time, and
       is then served normally.
   * - Two requests for a line start (``det_sol`` while a line is open)
     - See line readiness and protocol errors in the specification.
   * - A configuration write and a line
     - Order free within the line, as stated above.
   * - A counter clear and a counted event in the same cycle
     - The clear wins, and the events of that cycle are counted after it,
       so none is lost.
   * - A write of ``IDLE_CLOSE`` and the running idle count (release 1.1)
     - The write does not restart the count. The new value is compared from
       the second cycle after the write, and the earlier one stays in force
       until then. A value at or below the count in that cycle starts an
       idle closing in the first cycle from then on in which the other
       conditions of an idle closing hold (see the specification); a value
       above it starts one when the count reaches it. The count never passes
       the value in force, and goes on from where it stopped once a larger
       value is compared. Release 1.0 has no such
       register; its time is fixed at 4,224 cycles.
   * - A write of ``CTRL.LEARN`` = 1 in the cycle a learn line is accepted
     - The request was already pending, so the accepted line clears it.
   * - A write of ``CTRL.LEARN`` = 1 in the cycle a line is accepted, with no
       request pending
     - Order free. Either that line is the learn line and the request is
       cleared, or the line is an ordinary one and the next accepted line is
       the learn line.

AHB-Lite
--------

The slave takes one transfer at a time. It holds ``cfg_hreadyout`` low from
the data phase until the core answers, which takes at least two ``clk`` and
four ``hclk`` cycles, and longer while a memory window waits for its grant.
A transfer that is not 32 bits wide, or that meets a core reset, gets the
two-cycle ERROR response. ``IDLE`` and ``BUSY`` transfers get a zero-wait
OKAY.

The slave leaves reset on the second rising edge of ``hclk`` after
``hresetn`` rises. An address phase that it samples at either of these two
edges gets the two-cycle ERROR response and is not performed, so the master
must repeat the transfer. A transfer held behind such a response is taken at
the next edge with ``cfg_hready`` high and served normally. While ``hresetn``
is low and the master drives ``IDLE``, as AHB-Lite requires in reset,
``cfg_hreadyout`` is high from the first rising edge of ``hclk`` and
``cfg_hresp`` is OKAY from the second. The two flops that refuse these
transfers have no reset, because the synchronized reset still holds the rest
of the slave when they act, so at power-up they take these edges to settle.
