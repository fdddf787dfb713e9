.. ------------------------------------------------------------------
.. interface.rst
.. Ports, registers and transfer rules of fec_decoder
.. ------------------------------------------------------------------

====================================
Dulnain-FEC Decoder Interface Manual
====================================

1. Ports
========

Every output is driven by a register, and every input goes first to a
register. The ports are listed below by interface.

=================  ===  =====  ========  ==============================================
Port               Dir  Width  Clock     Function
=================  ===  =====  ========  ==============================================
clk                in   1      .         Core clock, 1.0 GHz
rst_n              in   1      .         Core reset, active low, asynchronous input
cfg_clk            in   1      .         Register port clock, 250 MHz
cfg_rst_n          in   1      .         Register port reset, active low
rx_valid           in   1      clk       Read channel beat valid
rx_ready           out  1      clk       Read channel beat accepted when high with valid
rx_data            in   16     clk       Two symbols, first in bits 7 to 0
rx_last            in   1      clk       Last beat of a sector
rx_id              in   2      clk       Pickup number
m_axis_tvalid      out  1      clk       Sector stream beat valid
m_axis_tready      in   1      clk       Sector stream sink ready
m_axis_tdata       out  64     clk       Eight sector bytes, first in bits 7 to 0
m_axis_tlast       out  1      clk       Beat 511 of a sector
m_axis_tid         out  2      clk       Pickup number of the sector
m_axis_tuser       out  2      clk       Bit 0 framing error, bit 1 uncorrectable RS codeword
reg_req            in   1      cfg_clk   Register request
reg_we             in   1      cfg_clk   Write when high, read when low
reg_addr           in   8      cfg_clk   Register address
reg_wdata          in   32     cfg_clk   Write data
reg_ack            out  1      cfg_clk   Register acknowledge
reg_rdata          out  32     cfg_clk   Read data, valid while reg_ack is high
wp_in_data         in   256    clk       Write-path data from the encoder
wp_in_valid        in   1      clk       Write-path valid
wp_in_side         in   7      clk       Write-path sideband
wp_out_data        out  256    clk       Write-path data to the write channel
wp_out_valid       out  1      clk       Write-path valid, two cycles after wp_in_valid
wp_out_side        out  7      clk       Write-path sideband, two cycles after wp_in_side
scan_en            in   1      .         Scan shift enable
test_mode          in   1      .         Test mode
scan_in            in   16     .         Scan chain inputs
scan_out           out  16     .         Scan chain outputs
=================  ===  =====  ========  ==============================================

2. Read channel
===============

A beat is transferred in a ``clk`` cycle in which ``rx_valid`` and
``rx_ready`` are both high. ``rx_valid`` may fall without a transfer, and
``rx_data``, ``rx_last`` and ``rx_id`` are read only in a transfer. A sector is 3,456 beats, and ``rx_last`` marks
its last. The sector takes the ``rx_id`` of its first beat. The ``rx_id`` of a dropped
beat is ignored.

Framing follows ``rx_last``. A sector whose ``rx_last`` comes on beat
``q < 3455`` is completed with padding symbols (hard decision 0,
reliability 0) and leaves with ``m_axis_tuser[0]`` set. A sector whose beat
3455 lacks ``rx_last`` is complete at 3,456 beats and leaves with
``m_axis_tuser[0]`` set, and the beats after it are accepted and dropped up
to and including the next beat with ``rx_last``. The next beat then starts
a new sector. ``rx_ready`` is low while padding is inserted.

``rx_ready`` falls when both channel buffers are taken and the packer's
holding register is full. It is low while the core is in reset.

3. Sector stream
================

Each sector leaves as 512 beats in AXI4-Stream order. ``m_axis_tvalid``,
once high, stays high until the beat is taken (``m_axis_tready`` high), and
data, ``tlast``, ``tid`` and ``tuser`` do not change meanwhile. ``tid`` and
``tuser`` are equal on every beat of a sector. Outside core reset,
``tdata``, ``tlast``, ``tid`` and ``tuser`` change only in a cycle in which
``m_axis_tvalid`` is high. ``tlast``, ``tid`` and ``tuser`` read as zero
after a core reset until the first beat. Backpressure on
``m_axis_tready`` holds the sector buffers, then the sector writer, then the
decoder at its next codeword boundary, then the packer and ``rx_ready``. It
changes no data (a decoding never waits inside a codeword).

4. Register port
================

4.1 Handshake
-------------

The register port is a four-phase handshake on ``cfg_clk``. The requester
drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``,
and holds all four until ``reg_ack`` rises. The block performs the access
and raises ``reg_ack``. ``reg_rdata`` is valid while ``reg_ack`` is high
and zero otherwise. For a write it shows the value that a read would have
returned before the write at ``ID``, ``CONTROL``, ``STATUS`` and
``REVISION``, and zero at every other address. The requester then lowers ``reg_req``, and the block
lowers ``reg_ack`` in the next cycle or later. A new request may start once
``reg_ack`` is low. A write takes effect in the register file in the cycle
in which ``reg_ack`` rises. A counter read while ``CORE_IN_RESET`` is
clear is acknowledged within eight ``cfg_clk`` cycles and four ``clk``
cycles of the request, and every other access within four ``cfg_clk``
cycles.

4.2 Register map
----------------

Addresses are register numbers. An address not listed reads as zero and
ignores writes, and is acknowledged as usual.

=======  ==============  ======  ==========  ========================================================================
Address  Name            Access  Reset       Content
=======  ==============  ======  ==========  ========================================================================
0x00     ID              RO      0x44464543  Block identifier
0x01     CONTROL         RW      0x00000010  [4:0] PASS_LIMIT, [8] OVERFLOW_FAIL
0x02     STATUS          RO      .           [0] CORE_IN_RESET, ``rst_n`` inverted through two ``cfg_clk`` flip-flops
0x03     REVISION        RO      0x00010200  [7:0] METAL, [15:8] MINOR, [23:16] MAJOR
0x10     CODEWORDS       RO      0           LDPC codewords ended
0x11     CODEWORDS_FAIL  RO      0           LDPC codewords ended at the pass limit with a nonzero syndrome
0x12     PASSES          RO      0           Passes of all ended codewords, pass 0 included
0x13     RS_CORRECTED    RO      0           Bytes changed by the RS decoder
0x14     RS_FAIL         RO      0           Uncorrectable RS codewords
0x15     SECTORS         RO      0           Sectors sent (counted at the tlast transfer)
0x16     FRAMING_ERRORS  RO      0           Sectors sent with m_axis_tuser[0] set
=======  ==============  ======  ==========  ========================================================================

``PASS_LIMIT`` holds 1 to 16. A write of 0 stores 1, and a write above 16
stores 16. ``OVERFLOW_FAIL`` set makes an RS codeword whose erasure list has
overflowed uncorrectable. Clear, it is decoded errors-only. Unused
``CONTROL`` bits read as zero.

``REVISION`` names the design revision. ``MAJOR`` is 1 and ``MINOR`` is 2
in this release, and bits 31 to 24 read as zero. ``METAL`` is 0 in the base
layers and counts the metal-only revisions of a part, so that software can
tell a part fixed in metal from the first one. It is set by metal and via
layers alone (Dulnain-FEC Read-Path Decoder Specification, section 14).

Counters are 32 bits wide, wrap at 2^32, ignore writes and are cleared by
the core reset only. ``CODEWORDS``, ``CODEWORDS_FAIL`` and ``PASSES`` count
a codeword within eight ``clk`` cycles after its final stop test
(specification, section 4.5), including codewords of a sector that never
completes.
``RS_CORRECTED`` counts the bytes changed at all 36 positions of an RS
codeword, parity positions included, although the parity bytes never leave
the block. An erased byte whose solved error value is zero is not counted.

4.3 Settings crossing
---------------------

The core keeps its own copy of ``CONTROL``, refreshed by a four-phase
handshake that the core starts after its reset and repeats without end. The
decoder takes the pass limit from the copy when a codeword starts, and the
RS solver takes the overflow policy when it starts a sector. A codeword
that starts at least 64 ``clk`` cycles after ``reg_ack`` of a ``CONTROL``
write rose uses the new value. One that starts earlier uses the old or the
new value. A sector whose last codeword starts at least 64 ``clk`` cycles
after ``reg_ack`` of a ``CONTROL`` write rose is solved with the new
overflow policy.

4.4 Counter reads
-----------------

A counter read crosses to the core by a second four-phase handshake and
returns the counter's value at a cycle between the request and the
acknowledge. While the core is in reset, a counter read returns zero without
waiting.

5. Resets
=========

Each reset input is synchronised into its own domain by two flip-flops and
then acts as a synchronous reset. On ``cfg_clk`` the register file is
cleared from the third rising edge after ``cfg_rst_n`` falls, and the first
edge that no longer clears it is the third after ``cfg_rst_n`` rises. On
``clk`` the reset passes one further register, and ``rx_ready`` is cleared
one edge ahead of the logic behind it. ``rx_ready`` is low from the third
rising edge after ``rst_n`` falls, the core logic is cleared from the
fourth, and after ``rst_n`` rises the fourth edge is the first that no
longer clears it and the first at which ``rx_ready`` can rise. A beat taken
at the third edge is lost with the rest of the sector.

A core reset alone (``rst_n``) clears the packer, ending a drop after a
missing ``rx_last``, and the decoder, RS path and counters. Beats accepted
before it acts are lost. A sector being sent stops without ``tlast`` (the
sink shares the core reset). The register file keeps its contents and
``reg_ack`` answers as usual, with counters read as zero while the core is
in reset. The pass-through is not reset and keeps its two-cycle latency on
every beat.

A register-port reset alone (``cfg_rst_n``) returns ``CONTROL`` to its
default and drops a request in progress (``reg_ack`` low). A request that
is still high when the register port leaves reset is then performed as a
new request. The core keeps decoding, and receives the default settings
through the settings crossing, which runs on through the reset, so a
codeword that starts at least 64 ``clk`` cycles after the register file is
cleared uses the default.

After either reset ends, the first beat, request or read may come in the
first cycle after the block leaves reset. ``rx_ready`` rises in that cycle
if the core is otherwise ready.

6. Write-path pass-through
==========================

``wp_out_valid`` and ``wp_out_side`` are ``wp_in_valid`` and ``wp_in_side``
delayed by exactly two ``clk`` cycles. Each of the two data stages loads
only when the valid bit entering it is high, so ``wp_out_data`` equals the
``wp_in_data`` of two cycles before whenever ``wp_out_valid`` is high, and
otherwise holds the last valid word. The pass-through has no reset.

7. Test
=======

In scan shift mode ``scan_en`` and ``test_mode`` are high, and both clocks
run at 10 ns. The block has 16 scan chains, ``scan_in[k]`` to
``scan_out[k]``, each on one clock domain. In functional mode both inputs
are held low. While ``test_mode`` is high, the nine memories are neither
read nor written, so scan shift leaves their contents unchanged.
