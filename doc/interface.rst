.. ============================================================================
.. interface.rst
.. Ports, registers and protocols of the search-window cache
.. ============================================================================

==========================================
Cliffrose-SWC: Ports, Registers and Timing
==========================================

The shared search-window cache holds reference luma for the eight encoder
cores of the SoC and returns blocks of it to them. Each core has its own port
with a 48-bit descriptor channel, a 128-bit return channel and a set of area
ready bits, all on the core's clock. The cache fills itself from memory over
a 128-bit AXI4 read master and is programmed over AHB-Lite. This document
gives every rule that is seen at the ports of ``swc_top`` and ``swc_port``.
The design itself is described in *Cliffrose-SWC: Specification*.

1. Ports
========

1.1 Top level ``swc_top``
-------------------------

The ports of ``swc_top`` are listed below. N runs from 0 to 7. Every
valid/ready pair transfers on a rising edge of its clock where both are high.

=======================  ====  =====  =========  ====================================
Port                     Dir   Width  Clock      Function
=======================  ====  =====  =========  ====================================
``clk_swc``              in    1                 cache clock, 1.0 GHz
``rst_swc_n``            in    1                 reset of the clk_swc side
``clk_coreN``            in    1                 core N clock, clk_swc divided by two
``rst_coreN_n``          in    1                 reset of port N
``clk_noc``              in    1                 AXI4 clock, 533 MHz
``rst_noc_n``            in    1                 reset of the AXI4 side
``hclk``                 in    1                 AHB-Lite clock, 200 MHz
``hresetn``              in    1                 reset of the registers
``cN_desc_valid``        in    1      clk_coreN  descriptor valid
``cN_desc_ready``        out   1      clk_coreN  descriptor ready
``cN_desc``              in    48     clk_coreN  descriptor (section 2)
``cN_data_valid``        out   1      clk_coreN  return beat valid
``cN_data_ready``        in    1      clk_coreN  return beat ready
``cN_data``              out   128    clk_coreN  16 samples (section 4)
``cN_data_last``         out   1      clk_coreN  last beat of a block
``cN_data_error``        out   1      clk_coreN  block not served
``cN_area_ready``        out   6      clk_coreN  valid columns of the area (section 5)
``axi_arvalid``          out   1      clk_noc    read address valid
``axi_arready``          in    1      clk_noc    read address ready
``axi_araddr``           out   40     clk_noc    byte address, 256-byte aligned
``axi_arid``             out   2      clk_noc    refill epoch
``axi_arlen``            out   8      clk_noc    15 (16 beats)
``axi_arsize``           out   3      clk_noc    4 (16 bytes)
``axi_arburst``          out   2      clk_noc    1 (INCR)
``axi_arcache``          out   4      clk_noc    4'b0011
``axi_arprot``           out   3      clk_noc    0
``axi_rvalid``           in    1      clk_noc    read data valid
``axi_rready``           out   1      clk_noc    read data ready
``axi_rdata``            in    128    clk_noc    read data
``axi_rid``              in    2      clk_noc    epoch of the burst
``axi_rresp``            in    2      clk_noc    response
``axi_rlast``            in    1      clk_noc    last beat of a burst
``hsel``                 in    1      hclk       select
``haddr``                in    12     hclk       byte address
``htrans``               in    2      hclk       transfer type
``hwrite``               in    1      hclk       write
``hsize``                in    3      hclk       size, 3'b010 only
``hwdata``               in    32     hclk       write data
``hready``               in    1      hclk       bus ready
``hreadyout``            out   1      hclk       transfer done
``hrdata``               out   32     hclk       read data
``hresp``                out   1      hclk       0 OKAY, 1 ERROR
``scan_en``              in    1                 scan shift enable
``scan_in``              in    56                chain inputs
``scan_out``             out   56                chain outputs
=======================  ====  =====  =========  ====================================

Scan bits 6N to 6N+5 belong to partition N, bit 6N being its clk_coreN
chain, and bits 48 to 55 to the top (*Cliffrose-SWC: Specification*,
section 12). In shift mode one test clock drives every clock pin.

1.2 Partition ``swc_port``
--------------------------

The ports of ``swc_port`` are listed below. The ``core_`` ports are the
partition's side of the ``cN_`` ports of the top. Every output is driven by
a register. The handshake outputs ``core_desc_ready`` and
``core_data_valid`` are that register ANDed with the output of the reset
synchronizer, so they fall as soon as a reset is asserted. Every input lands
in a register of its own clock. The core and scan pins are on the
partition's outer edge and the ``xb_*`` and ``sb_*`` pins on its inner
edge.

=====================  ====  =====  ========  =========================================
Port                   Dir   Width  Clock     Function
=====================  ====  =====  ========  =========================================
``clk_core``           in    1                front half, 500 MHz
``clk_swc``            in    1                back half, 1.0 GHz
``rst_core_n``         in    1                resets the whole port
``rst_swc_n``          in    1                resets the back half
``scan_en``            in    1                scan shift enable
``scan_in``            in    6                chain inputs
``scan_out``           out   6                chain outputs
``core_desc_valid``    in    1      clk_core  descriptor valid
``core_desc_ready``    out   1      clk_core  descriptor ready
``core_desc``          in    48     clk_core  descriptor
``core_data_valid``    out   1      clk_core  return beat valid
``core_data_ready``    in    1      clk_core  return beat ready
``core_data``          out   128    clk_core  return beat
``core_data_last``     out   1      clk_core  last beat of a block
``core_data_error``    out   1      clk_core  block not served
``core_area_ready``    out   6      clk_core  valid columns of the area
``xb_turn``            in    3      clk_swc   issue turn, (T + p) mod 8 for port p
``xb_req_valid``       out   1      clk_swc   request valid, cycle 0
``xb_req_bank``        out   4      clk_swc   bank
``xb_req_addr``        out   6      clk_swc   local bank address 0 to 63
``xb_req_tag``         out   5      clk_swc   reorder-buffer entry
``xb_rsp_valid``       in    1      clk_swc   response valid, cycle 5
``xb_rsp_grant``       in    1      clk_swc   1 data, 0 denied (issue again)
``xb_rsp_tag``         in    5      clk_swc   entry of the response
``xb_rsp_data``        in    64     clk_swc   word read
``sb_pos_valid``       out   1      clk_swc   new position, one-cycle pulse
``sb_pos_pic``         out   2      clk_swc   picture
``sb_pos_tx``          out   7      clk_swc   CTU column
``sb_pos_ty``          out   7      clk_swc   CTU row
``sb_pos_toggle``      out   1      clk_swc   flips with every position sent
``sb_port_reset``      out   1      clk_swc   back half in reset (level)
``sb_col_valid``       in    6      clk_swc   columns of the area that are VALID
``sb_col_failed``      in    6      clk_swc   columns of the area that are FAILED
``sb_ack_toggle``      in    1      clk_swc   toggle of the position that sb_col_* describe
=====================  ====  =====  ========  =========================================

The top prepends the port index to ``xb_req_addr``, so port p addresses bank
words 64p to 64p + 63. ``xb_turn`` differs between the eight ports in every
cycle, and the port issues only a request whose bank[2:0] equals its turn.
Every request gets exactly one response, five clk_swc cycles after it
leaves the ``xb_req_*`` register. The port takes ``sb_col_*`` as current
only while ``sb_ack_toggle`` equals the last ``sb_pos_toggle`` that it
sent, and sends a new position only then.

1.3 Port timing
---------------

The budgets at the ports of ``swc_top`` are listed below. They are counted
from the mean clock arrival at the capturing or launching registers. For
the ``cN_*`` ports those registers stand inside partition N. The top's own
constraints, which see the partition as a timing view, count from the
arrival at its clk_core pin plus the partition's mean insertion behind that
pin (*Cliffrose-SWC: Integration Notes*, section 1).

==============  ============  ============  ============  ===========
Ports           Input valid   Input held    Output due    Output held
                after edge    after edge    before edge   after edge
==============  ============  ============  ============  ===========
``cN_*``        800 ps        50 ps         800 ps        50 ps
``axi_*``       1000 ps       100 ps        1000 ps       100 ps
AHB-Lite        2500 ps       300 ps        2500 ps       300 ps
==============  ============  ============  ============  ===========

``clk_coreN`` must be the divide-by-two of the ``clk_swc`` source, rising
on a rising edge of ``clk_swc``. ``clk_noc`` and ``hclk`` are asynchronous
to every other clock. clk_noc and hclk run at their rated frequencies;
other rates are not specified.

1.4 Latencies
-------------

The most cycles that each step below takes are counted from the edge of its
first event to the edge that presents the second, or that completes the
access. Each synchronizer counts three edges of its clock at the worst phase
between the clocks, and the times are at the rated frequencies.

==============================================  ===============================  ========================
From                                            To                               At most
==============================================  ===============================  ========================
a column becoming fetchable (QUEUED with        its first burst address on       13 clk_swc + 5 clk_noc
``CTRL.REFILL_EN`` at 1) with no column ahead   ``axi_araddr``                   cycles (22.4 ns)
of it in the refill order and
``STATUS.REFILL_BUSY`` at 0
the last beat of a column's fetch on the AXI    the column's bit at 1 in         1 clk_noc + 14 clk_swc
read data channel, the port keeping its         ``cN_area_ready``                cycles (15.9 ns)
position
a block descriptor accepted with no earlier     ``cN_data_valid`` at 1 with the  13 clk_coreN cycles
descriptor of the port outstanding and its      block's first beat               (26 ns), 21 (42 ns)
columns at 1 in ``cN_area_ready``                                                when refill writes
                                                                                 into the port's macro
an AHB access taken                             its completion (``hreadyout``    9 hclk cycles (45 ns)
                                                at 1)
==============================================  ===============================  ========================

Each position or port reset of another port that reaches the scoreboard
meanwhile, and queues no column ahead of it, adds at most two clk_swc cycles
to the first step. A read that a refill write denies
is issued again eight clk_swc cycles later (section 11). The rows of one
fetch that write one bank lie five and eleven beats apart in turn, and
eleven beats take longer than eight clk_swc cycles, so no read is denied
more than twice.

2. Descriptors
==============

A core sends block reads and CTU positions on one 48-bit channel, so the two
are ordered with each other. The descriptor fields are listed below.

=========  =============================================  =====================
Bits       Block read (kind 0)                            Position (kind 1)
=========  =============================================  =====================
[47:46]    2'b00                                          2'b01
[45:22]    reserved, ignored                              reserved, ignored
[21:16]    height - 1 (1 to 64 rows)                      reserved, ignored
[15:14]    width code: 0 = 8, 1 = 16, 2 = 32, 3 = 64      picture ``pic``, 0 to 3
[13:7]     ``ay``, area row of the top-left sample        CTU row ``ty``
[6:0]      ``ax``, area column of the top-left sample     CTU column ``tx``
=========  =============================================  =====================

Kinds 2 and 3 are reserved. A reserved descriptor is answered with one error
beat (section 4.2).

2.1 Position and area
---------------------

A port's position is (pic, tx, ty) in 64 x 64 CTUs. Its area is six columns
of 16 x 80 samples around the CTU: picture samples x = 64tx - 16 to
64tx + 79 and y = 64ty - 8 to 64ty + 71. Area column k (0 to 5) is column
strip 4tx + k of the stored picture (section 7). Blocks are addressed in area
coordinates:

* ax = x - 64tx + 16 (0 to 95),
* ay = y - 64ty + 8 (0 to 79).

The CTU itself sits at area offset (16, 8), so every block of the CTU can be
searched 16 samples left and right and 8 rows up and down. The cache never
clamps. Samples outside the picture come from the padding that is stored
with it. tx must be at most 126 (pictures up to 8128 samples wide). The
outcome of a position with tx = 127 is not specified.

A position descriptor produces no beat. It waits in order behind earlier
blocks. When it reaches the back half, the port waits until every read of the
earlier blocks has returned and the scoreboard has answered the previous
position, and then sends the new position to the scoreboard. Blocks before
it are served from the old area and blocks after it from the new one.

2.2 Block read
--------------

A block is w samples wide (8, 16, 32 or 64) and h rows high (1 to 64), with
its top-left sample at (ax, ay). It must lie inside the area
(ax + w <= 96 and ay + h <= 80). A block starts when every column that it
touches is VALID, and is answered at once with one error beat when any of
them is FAILED. Once it has started it
completes unless a reset ends it, because the columns of the current area
change only at a position change, and that waits for the block.

3. Read rate
============

Each port issues at most one 64-bit read each clk_swc cycle. A block row
takes ``((ax mod 8) + w + 7) div 8`` reads. The return channel delivers one
beat each clk_coreN cycle and consumes up to three words of a row at once, so
a port is limited by its read rate for every block except one 8 samples
wide with ax a multiple of 8, whose rows take one read each. A port that
streams blocks alone, with ``cN_data_ready`` at 1 and no refill running,
averages at least seven reads in eight clk_swc cycles, except on such
8-wide blocks, where it averages at least seven beats in eight clk_coreN
cycles. A block answered with an error beat alone reads no bank, so
READ_COUNT does not count it.

3.1 Sustained workload
----------------------

The throughput of the cache is defined on one workload, which the reference
model and the testbench both run:

* picture 0, 1920 x 1088 luma, stored as section 7 describes,
* core n (0 to 7) starts at position (0, 16 - 2n, n + 1), so the cores work
  on eight consecutive CTU rows, each two CTUs behind the one above,
* each core issues 16 x 16 block reads at ax drawn uniformly from the values
  0 to 80 whose columns all show valid in ``cN_area_ready``, and ay drawn
  uniformly from 0 to 64,
* each core keeps at most four descriptors outstanding (a block counts until
  its last beat is taken, a position until the next block's last beat) and
  holds ``cN_data_ready`` at 1,
* core n moves to tx + 1 for the first time after 2000 - 250n blocks and
  then every 2,000 blocks, so refill runs beside the reads,
* the measurement window starts in the first cycle in which all eight
  ``cN_area_ready`` are 6'b111111 and ends 100,000 clk_swc cycles later, so
  that every core moves at least once in it.

3.2 Figures
-----------

Both figures count bank reads granted to the eight ports, as the registers
``READ_COUNT`` and ``READ_PEAK`` hold them (section 9.2). The testbench reads
``READ_COUNT`` at the start and at the end of the measurement window and
``READ_PEAK`` at its end. The figures are listed below.

============================  =================================================  ======
Figure                        Definition                                         Goal
============================  =================================================  ======
``port_reads_per_kcycle``     the difference of the two ``READ_COUNT`` values    >= 7000
                              x 1000 / the window's clk_swc cycles
``peak_port_reads``           ``READ_PEAK`` / 32, rounded to the nearest         8
                              integer
============================  =================================================  ======

Eight ports can be granted at most eight reads a cycle, so the testbench
fails a peak above 8. ``READ_PEAK`` covers every complete window since the
last reset, the fill before the measurement included. The testbench prints
the figures as ``FIGURE port_reads_per_kcycle N`` and
``FIGURE peak_port_reads N``.

4. Returns
==========

4.1 Beats
---------

A block returns h x max(1, w/16) beats in row-major order. Beat j of a row
carries samples ax + 16j to ax + 16j + 15 of that row, sample ax + 16j + i in
bits [8i+7:8i]. For w = 8 the beat carries samples ax to ax + 7 in bits
[63:0], and bits [127:64] are zero. The last beat of a block has
``cN_data_last`` at 1. Blocks return in descriptor order. ``cN_data`` and
its flags are defined only while ``cN_data_valid`` is 1, and they hold while
``cN_data_valid`` is 1 and ``cN_data_ready`` is 0. While ``cN_data_valid``
is 0, ``cN_data``, ``cN_data_last`` and ``cN_data_error`` keep the last beat
sent, except during rst_coreN_n and its release. The testbench checks this
rule, so that a beat register loaded without a beat is seen.

4.2 Error beat
--------------

A block that cannot be served returns exactly one beat, with
``cN_data_last`` = 1, ``cN_data_error`` = 1 and ``cN_data`` = 0. This
happens for:

* a block with any part outside the area (ax + w > 96 or ay + h > 80),
* a block that arrives when the port holds no position, which is the case
  after rst_coreN_n until the first position descriptor,
* a block that touches a FAILED column when it starts,
* a descriptor of reserved kind,
* a block that rst_swc_n flushes (section 9). A block that had already
  returned beats ends with this beat after them.

5. Area readiness
=================

``cN_area_ready[k]`` is 1 while area column k of the position that the port
has sent to the scoreboard is VALID. It is registered on clk_coreN and
follows the scoreboard by a few cycles. The bits are 0 after rst_coreN_n and
while the port holds no position. After a position descriptor is accepted,
the bits keep showing the old area until the port has sent the new position,
that is until every read of the earlier blocks has returned. A FAILED column
shows 0. A column that is VALID stays VALID until the next position, a
reset of the port or a reset of the clk_swc side. A position that equals the one before is taken
as a new position too, so the bits can show 0 for up to 12 clk_swc cycles
while the scoreboard takes it, although no column is fetched again. The bits tell a core where blocks will start at
once. A block into a column that is not yet valid is accepted and waits.

6. Window storage and refill
============================

Every port owns its own storage of six columns, 160 words each, in bank words
64p to 64p + 63 of all sixteen banks. No storage is shared between ports, so
two cores on the same rows or the same picture fetch and hold their own
copies. A column has a tag (pic, strip, ty) and a state: EMPTY, QUEUED,
FILLING, VALID or FAILED.

When a position arrives, each of its six columns is kept if it is VALID or
FILLING with the same tag, and is queued for refill otherwise, FAILED columns
included. A move from tx to tx + 1 therefore keeps two columns and refills
four. Sending the same position again refetches the columns that failed. A
column that is FILLING when a position names another tag for it is queued at
once. Its fetch still runs to its end and is counted in REFILL_COUNT, and an
error response in it sets STATUS.AXI_ERROR and ERR_COLUMN with the old tag,
but the column stays as the position left it. It never shows the old tag's
rows as VALID.

Every column of a port therefore carries a tag of the port's last position,
and a reset of the port (rst_coreN_n) empties all six of them. A column is
VALID with a tag of picture p only in a port whose POSITION[N] shows a held
position on picture p. Software can thus see which picture identifiers are
in use, and retire one without rst_swc_n (*Cliffrose-SWC: Integration
Notes*, section 4). A column that is FILLING when its port is reset is
emptied at once, although its fetch still runs to its end. Its rows are
written into the port's storage and counted in REFILL_COUNT, and an error
response in it still sets STATUS.AXI_ERROR and ERR_COLUMN, but the column
stays EMPTY. A new position of the port queues the column again, and its
fetch starts after the running one ends, with the registers of that time.
A port held in reset takes no refill turn and holds up no other port.

Refill fetches one column at a time while ``CTRL.REFILL_EN`` is 1. It serves
the ports in round-robin order and each port's queued columns in area order
(k = 0 to 5). A column becomes VALID when all 80 of its rows are written, or
FAILED when any of its beats had an error response. The column's address is
computed from the registers as they stand when its fetch is granted, so a
register write or hresetn affects the next column fetched, never the one in
progress.

7. Reference picture in memory
==============================

A reference picture of width W and height H is stored in column strips.
Strip s holds the 16 samples x = 16(s - 1) to 16s - 1 of every padded row,
one row after another, 16 bytes a row, sample x = 16(s - 1) + i in byte i.
The stored picture carries 16 samples of padding left and right and 8 rows
above and below, written by the producer of the picture. Padded row r holds
picture row y = r - 8. Strip 0 is the left padding, and the picture has
strips 0 to 4 * ceil(W/64) + 1.

The byte address of padded row r of strip s of picture p is::

    PIC_BASE[p] + s * STRIP_PITCH + 16 * r      (modulo 2**40)

A column fetch reads padded rows 64ty to 64ty + 79 of its strip. When H is
not a multiple of 64, the last CTU row's area reaches past the bottom
padding, so the strip pitch must be at least
16 * (64 * ceil(H/64) + 16) bytes, and the rows below the bottom padding hold
whatever the producer left there. PIC_BASE and STRIP_PITCH are multiples of
256 bytes.

8. AXI4 read master
===================

8.1 Bursts
----------

A column is fetched in five bursts of 16 beats of 16 bytes (``axi_arlen`` =
15, ``axi_arsize`` = 4, INCR). Burst b (0 to 4) of column (pic, strip, ty)
starts at::

    PIC_BASE[pic] + strip * STRIP_PITCH + 1024 * ty + 256 * b

Beat i of burst b is padded row 64ty + 16b + i, samples in byte lanes 0 to
15 as section 7 gives. Every burst is 256-byte aligned and never crosses a
4 KiB boundary. The five bursts of a column are issued in address order
before any burst of the next column. ``axi_arcache`` is 4'b0011 and
``axi_arprot`` is 0.

8.2 Epochs and outstanding bursts
---------------------------------

``axi_arid`` carries a 2-bit refill epoch. The master counts the
outstanding bursts of each epoch, and a count falls at the beat with
``axi_rlast``. Beats whose ``axi_rid`` is not the current epoch are accepted
and discarded. An error response on a discarded beat sets nothing.

rst_noc_n is the reset of the AXI read link at both ends. The SoC must
assert the reset of the interconnect port that serves this master (its
ARESETn) together with rst_noc_n, so that no burst outstanding at the
assertion ever returns. rst_noc_n clears the counts and sets the epoch to 0.
rst_swc_n alone keeps the counts, because the interconnect keeps running and
returns the bursts already issued. After it the master moves to an epoch with
no burst outstanding, and waits if there is none.

At most four bursts of the current epoch are outstanding. Bursts of older
epochs that are still returning after rst_swc_n count apart, so up to
sixteen can be outstanding in all after repeated resets. The master reserves
space for a whole burst when it issues it, so ``axi_rready`` is 1 whenever
rst_noc_n is not in effect, during rst_swc_n included (section 10). Read data
of different IDs may be interleaved. Every burst must return exactly 16
beats with ``axi_rlast`` on the sixteenth.

``axi_araddr`` and ``axi_arid`` change only at the clk_noc edge at which
``axi_arvalid`` rises. Between addresses they keep the last address
presented, through rst_swc_n as well, and may change while rst_noc_n is
asserted. A burst is issued only while at most 48 beats are reserved (the
credit limit), so at most 64 beats, four bursts, are reserved at a time.
The limit is a multiple of the 16-beat burst, so the beats issued are
always a multiple of 16.

8.3 Error responses
-------------------

A beat with ``axi_rresp`` other than OKAY (2'b00) marks its column FAILED.
The remaining beats of the column's bursts are still taken and discarded.
``STATUS.AXI_ERROR`` is set and ``ERR_COLUMN`` written when the failed
column's fetch ends. A fetch that rst_noc_n or rst_swc_n stops sets
neither. Blocks of
the port that touch the column then return an error beat, so no core waits
on it.

9. AHB-Lite registers
=====================

9.1 Access rules
----------------

The registers are 32 bits wide at word-aligned offsets of ``haddr[11:0]``.
An access is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1. IDLE
and BUSY transfers complete with zero wait states and OKAY. Every taken
access crosses to clk_swc through a four-phase handshake, with wait states
(``hreadyout`` at 0) until it is done. The outcomes are listed below.

==========================================================  ================================
Access                                                      Response
==========================================================  ================================
mapped offset, ``hsize`` = 3'b010, ``haddr[1:0]`` = 0       OKAY after wait states
write to a read-only register or field                      OKAY, write ignored
``hsize`` other than 3'b010, or ``haddr[1:0]`` not 0        two-cycle ERROR, no effect
unmapped offset                                             two-cycle ERROR, no effect
address phase while the hclk view of rst_swc_n is asserted  two-cycle ERROR, no effect
address phase while the register interface is in reset,     ignored, ``hreadyout`` held at 1
also while the hclk view of rst_swc_n is asserted
==========================================================  ================================

A two-cycle ERROR drives ``hresp`` = 1 with ``hreadyout`` = 0 in the first
cycle and ``hresp`` = 1 with ``hreadyout`` = 1 in the second. Reserved bits
read as 0 and ignore writes.

9.2 Register map
----------------

The registers are listed below. The reset values are loaded by hresetn,
except where the fields say otherwise.

===============  ==================  ======  ============  ==========================================
Offset           Name                Access  Reset         Fields
===============  ==================  ======  ============  ==========================================
0x000            ID                  RO      0x5357_4302
0x004            CTRL                RW      0x0000_0000   [0] REFILL_EN
0x008            STATUS              mixed   0x0000_0000   [0] AXI_ERROR (W1C), [1] REFILL_BUSY (RO)
0x00C            ERR_COLUMN          RO      0x0000_0000   [8:0] strip, [15:9] ty, [17:16] pic,
                                                           [20:18] port, [31] valid
0x010            STRIP_PITCH         RW      0x0000_0000   [23:8] pitch bits 23:8, [7:0] read 0
0x014            REFILL_COUNT        RO      0x0000_0000   [31:0] columns fetched, wraps
0x018            READ_COUNT          RO      0x0000_0000   [31:0] bank reads granted, wraps
0x01C            READ_PEAK           RO      0x0000_0000   [8:0] most reads granted in 32 cycles
0x020 + 8p       PIC_BASE_LO[p]      RW      0x0000_0000   [31:8] address bits 31:8, [7:0] read 0
0x024 + 8p       PIC_BASE_HI[p]      RW      0x0000_0000   [7:0] address bits 39:32
0x080 + 4N       POSITION[N]         RO      0x0000_0000   [6:0] tx, [13:7] ty, [15:14] pic, [31] held
===============  ==================  ======  ============  ==========================================

p runs from 0 to 3 and N from 0 to 7. The fields behave as follows:

* ID reads 0x5357_4302. Release 1.2 of the block, whose port resets kept
  their columns, reads 0x5357_4301.
* CTRL.REFILL_EN at 0 stops new column fetches. A fetch in progress
  finishes its column.
* STATUS.REFILL_BUSY is 1 while a column fetch is in progress.
* STATUS.AXI_ERROR is set by an error response and cleared by writing 1 to
  it, which also clears ERR_COLUMN. ERR_COLUMN holds the first column that
  failed while AXI_ERROR was 0. When an error and a clearing write meet in
  one cycle, the error wins.
* REFILL_COUNT counts columns whose fetch ended, VALID or FAILED. A fetch
  stopped by rst_noc_n is not counted. It is cleared by rst_swc_n and by
  hresetn.
* READ_COUNT counts the bank reads granted to the eight ports, at most one
  per port each clk_swc cycle. A read denied under a refill write counts
  when it is issued again and granted. It is cleared by rst_swc_n and by
  hresetn.
* READ_PEAK holds the highest number of bank reads granted in any aligned
  window of 32 clk_swc cycles since it was cleared, at most 256. The windows
  are counted from the release of rst_swc_n, and a window counts once it is
  complete. It is cleared by rst_swc_n and by hresetn.
* POSITION[N] shows the position that port N holds at the scoreboard, with
  bit 31 at 1. It reads 0 while port N holds no position, from rst_coreN_n
  or rst_swc_n until the port sends a position. A port that holds no
  position has no column other than EMPTY.

10. Resets
==========

10.1 Rules common to every reset
--------------------------------

Every reset input is active low and may be asserted and released at any time
relative to any clock. It is asserted asynchronously. In each clock domain
that it reaches, a two-stage synchronizer releases it on the second rising
edge of that domain's clock after the input rises. The handshake outputs
(``cN_desc_ready``, ``cN_data_valid``, ``axi_arvalid``, ``axi_rready``) fall
as soon as the reset behind them is asserted, so no transfer completes on the
edge where a reset is asserted, and none is accepted while the logic behind
the port is in reset. The reset behind ``axi_arvalid`` and ``axi_rready``
is rst_noc_n alone, which resets the interconnect port too (section 8.2).
Under rst_swc_n alone the master starts no burst but still takes read beats
and discards them, and an address already presented stays presented until
``axi_arready``, as AXI requires. Its burst belongs to the old epoch.
Every clock that a reset reaches must run for the whole of its minimum
length. Resets may be asserted together in any
combination and order.

10.2 Effects and minimum lengths
--------------------------------

The resets, their effects and their minimum lengths are listed below. The
lengths are derived in *Cliffrose-SWC: Specification*, section 13, and the
testbench applies them exactly.

==================  =======  ===============================================================
Reset               Minimum  Effect
==================  =======  ===============================================================
``rst_coreN_n``     8 ns     Port N resets, front and back half. Accepted descriptors are
                             discarded without beats, responses in flight are dropped, and
                             the port holds no position. The scoreboard clears the port's
                             position and empties all six of its columns, whatever their
                             state. A fetch already started for one of them runs to its
                             end, but the column stays EMPTY (section 6). The other ports
                             are refilled as usual while the port is held in reset.
                             ``cN_area_ready`` is 0. ``cN_desc_ready`` rises on the fourth
                             rising edge of clk_coreN after rst_coreN_n rises.
``rst_swc_n``       8 ns     The top, every back half and both sides of the refill path
                             reset, and every column becomes EMPTY. Each front half ends the
                             block in progress and every accepted block with one error beat,
                             discards queued positions, and holds ``cN_desc_ready`` at 0
                             until both halves are out of reset and every flush beat has
                             been presented. The last of them may still wait for
                             ``cN_data_ready``, and later blocks return after it. A beat
                             that the port starts to present on one of the first two rising
                             edges of clk_coreN after the assertion may still be an ordinary
                             beat. The block in progress then ends with one error beat after
                             the beats it has returned, and every later accepted block
                             returns one error beat. The front half then sends again the most
                             recent position descriptor accepted on its channel, even one that
                             was still
                             queued and discarded, and the columns are fetched again.
                             No new burst starts. ``axi_rready`` stays 1, and beats that
                             arrive are taken and discarded. An address already presented
                             stays until accepted, and the beats of its burst, of the old
                             epoch, are discarded. The registers keep their values, apart
                             from REFILL_COUNT, READ_COUNT, READ_PEAK and POSITION[N].
``rst_noc_n``       8 ns     The AXI master, the FIFO and the refill read side reset, and
                             the master's burst counts and epoch clear. The interconnect
                             port is reset with it. ``axi_arvalid`` and ``axi_rready`` are
                             0. The column being fetched returns to QUEUED and is fetched
                             again in its place in the area order. Ports see only the delay.
``hresetn``         20 ns    The registers return to their reset values, so refill is
                             disabled. A column fetch in progress finishes and no new one
                             starts. ``hreadyout`` is 1 and ``hresp`` 0 during the reset.
==================  =======  ===============================================================

The first transfers after a reset are fixed as follows:

* The register interface is in reset from the assertion of hresetn to the
  second rising edge of hclk after hresetn rises. The first address phase
  served is one sampled on the third rising edge of hclk after hresetn
  rises, or later.
* The hclk view of rst_swc_n is asserted from the assertion of rst_swc_n to
  the second rising edge of hclk after rst_swc_n rises. An access whose data
  phase is in progress when rst_swc_n falls either completes normally or ends
  with ERROR, and a write in it may or may not take effect. Either outcome
  is correct.
* ``axi_rready`` is 1 within four clk_noc cycles after rst_noc_n rises.
* A descriptor offered in the first cycle that ``cN_desc_ready`` is 1 is
  accepted and served like any other.

11. Requests that meet
======================

The table below gives, for every place where two requests meet on one
address or resource, the outcome, or that the order is free.

==============================================  ================================================
Case                                            Outcome
==============================================  ================================================
two or more ports on one bank in one cycle      Cannot happen for reads, because each port
                                                issues only into banks whose bank[2:0]
                                                equals its turn, and the turns differ.
refill write and a read on one bank             The refill write wins its macro. A read by a
                                                port of that macro (ports 0 to 3 macro 0, 4
                                                to 7 macro 1) is denied that cycle and
                                                issued again at the port's next matching
                                                turn. Returns at each port stay in
                                                descriptor order. A read of the other macro
                                                is granted beside the write.
two cores whose rows alias                      No interaction, whether the rows are equal
                                                modulo 8 or the cores are on one row of two
                                                pictures. Each port has its own storage and
                                                tags. They share only bank cycles and refill
                                                turns.
position change with reads queued               Blocks before the position use the old area,
                                                blocks after it the new one.
register write during a column fetch            Takes effect at the next column fetched.
AHB access during rst_swc_n                     ERROR (section 10.2).
AHB access during hresetn                       Ignored (section 9.1).
descriptor after rst_coreN_n                    A block before the first position gets one
                                                error beat. The first position queues all
                                                six columns, even where they were VALID with
                                                the same tag before the reset.
rst_coreN_n and a position of port N in one     The reset wins. The position is discarded
cycle                                           with the port's other descriptors, and the
                                                core sends it again after the reset.
rst_coreN_n with a column of port N QUEUED      The column becomes EMPTY and is not fetched.
rst_coreN_n with a column of port N FILLING     The column becomes EMPTY at once. The fetch
                                                ends normally on AXI and is counted in
                                                REFILL_COUNT, and its rows are written but
                                                never shown as VALID. The next column
                                                fetch starts after it ends.
error response in a fetch of a reset port       STATUS.AXI_ERROR and ERR_COLUMN are set as
                                                for any fetch. The column stays EMPTY, not
                                                FAILED, and no block of the port sees it.
rst_coreN_n with rst_swc_n, rst_noc_n or        Each reset has its own effect, and every
hresetn                                         column of port N is EMPTY afterwards. A fetch
                                                stopped by rst_noc_n is not fetched again for
                                                port N, which holds no position.
PIC_BASE[p] write in the cycle of rst_coreN_n   The write takes effect at the next column
                                                fetched, and no column of port N outlives
                                                the reset, so a later position of port N on
                                                picture p reads the new picture.
rst_coreN_n held low while other ports move     The other ports' columns are fetched in
                                                their turns. Port N takes no turn.
descriptor after rst_swc_n                      Accepted once ``cN_desc_ready`` rises, and
                                                served from the position sent again. Its
                                                columns are fetched again, so it waits.
descriptor after rst_noc_n or hresetn           Accepted as usual. After hresetn a block into
                                                a column that is not VALID waits until
                                                software enables refill.
reserved kind                                   One error beat.
error response in a column being read           Cannot happen: a block starts only on VALID
                                                columns, and a started block's columns stay
                                                VALID.
order of refill among ports                     Round robin over ports, area order within a
                                                port. Which port's column comes first after a
                                                reset is free.
order of beats of different AXI IDs             Free (interleaving allowed).
==============================================  ================================================
