===================================================
Maizuru-RCAL Receive Reciprocity Tracker: Interface
===================================================

1 Ports
=======

The ports are listed by interface in the following table. Every input is
driven through a BUFx4_ASAP7_75t_R in the constraints, and every output
carries 10 fF.

================  =====  =========  ======  ===========  =======================================
Port              Dir    Width      Edge    Clock        Function
================  =====  =========  ======  ===========  =======================================
tap_iq            in     80         west    clk_half     four samples, chain 4g+k at [20k+19:20k], I low
tap_valid         in     1          west    clk_half     beat present
tap_grp           in     2          west    clk_half     chain group g of the beat
tap_phase         out    1          west    clk_ref      high in each clk_ref cycle ending on a clk_half edge
wt_valid          out    1          east    clk_quarter  weight write
wt_chain          out    4          east    clk_quarter  chain of the write
wt_gain           out    12         east    clk_quarter  gain, unsigned Q2.10
wt_angle          out    12         east    clk_quarter  phase, signed, 2 pi = 4096
wt_delay          out    9          east    clk_quarter  delay, signed Q1.8 samples
wt_phase          out    1          east    clk_ref      high in each clk_ref cycle ending on a clk_quarter edge
slot_strobe       in     1          south   clk_ref      slot start, rising edge
ring_in_valid     in     1          north   clk_ring     flit present
ring_in_data      in     32         north   clk_ring     flit
ring_out_valid    out    1          north   clk_ring     flit present
ring_out_data     out    32         north   clk_ring     flit
clk_ref           in     1          south   --           983.04 MHz core clock, clk_scan in shift
rst_n             in     1          south   --           core reset, active low, asynchronous
clk_ring          in     1          north   --           100 MHz ring clock
ring_rst_n        in     1          north   --           ring reset, active low, asynchronous
scan_en           in     1          south   clk_scan     selects the shift mode, constant in func
scan_in           in     16         south   clk_scan     core scan chain inputs
scan_out          out    16         south   clk_scan     core scan chain outputs
scan_ring_in      in     1          north   clk_ring     ring scan chain input
scan_ring_out     out    1          north   clk_ring     ring scan chain output
================  =====  =========  ======  ===========  =======================================

2 Port timing
=============

Budgets count from the mean clock arrival at the port registers. Minimum
delays are 0 unless stated. The budgets are given in the following table.

===========================  ===========  ================  ========================================
Ports                        Clock        Budget            Note
===========================  ===========  ================  ========================================
tap_iq, tap_valid, tap_grp   clk_half     input 1,320 ps    65% of the period, DFE decimator output
tap_phase                    clk_ref      output 500 ps
wt_* (data)                  clk_quarter  output 1,830 ps   45% of the period
wt_phase                     clk_ref      output 500 ps
slot_strobe                  clk_ref      input 460 ps      45% of the period
ring_in_*, ring_out_*        clk_ring     5.0 ns each way
scan_in, scan_en             clk_scan     input 5.0 ns      shift mode
scan_in, scan_out            clk_ref      500 ps each way   func mode, no function
scan_ring_in, scan_ring_out  clk_ring     5.0 ns each way   func mode, no function
functional ports             clk_scan     5.0 ns each way   shift mode
scan_out                     clk_scan     output 5.0 ns     shift mode
scan_ring_in, scan_ring_out  clk_ring     5.0 ns each way   shift mode
===========================  ===========  ================  ========================================

``scan_en`` also selects the scan input of the ring flip-flops, which shift on
clk_ring. The tester changes ``scan_en`` only while clk_ring is held, and
clk_ring may resume one clk_scan period after the clk_scan edge from which
the change counts.

The DFE launches a beat on a clk_half edge, which it finds from ``tap_phase``.
The beamformer takes a weight write on a clk_quarter edge, which it finds from
``wt_phase``. From at the latest 16 clk_ref cycles after ``rst_n`` falls until
the divider restarts after the reset (Specification, section 2.1), both
divided clocks run at the clk_ref rate, so ``tap_phase`` and ``wt_phase`` are
high in every cycle.

3 Register ring
===============

3.1 Flits
---------

A flit is a 32-bit word with the fields in the following table.

=======  =====  ====================================================
Bits     Field  Meaning
=======  =====  ====================================================
31:30    op     0 none, 1 read, 2 write, 3 reserved (treated as none)
29       ack    set by the node that executed the access
28:24    hops   nodes still to pass before the target
23:16    addr   register address
15:0     data   write data, or read data once acknowledged
=======  =====  ====================================================

The node registers ``ring_in_valid`` and ``ring_in_data`` on clk_ring and
presents them on ``ring_out_valid`` and ``ring_out_data`` one cycle later.
A valid flit with ack clear, hops = 0 and op read or write is executed: a read
replaces data with the register's value, a write updates the register, and
both set ack. A valid flit with ack clear and hops above 0 leaves with hops
decreased by one. Every other flit leaves unchanged. Each flit takes exactly
one cycle, so the ring never stalls. While ``ring_in_valid`` is low,
``ring_out_valid`` is low one cycle later and ``ring_out_data`` is don't care.

3.2 Registers
-------------

The registers are 16 bits wide and are listed in the following table. A write
to a read-only or unlisted address changes nothing and is acknowledged. A read
of an unlisted address returns 0.

=====  ===============  ======  =======  ===============================================
Addr   Name             Access  Reset    Function
=====  ===============  ======  =======  ===============================================
0x00   ID               RO      0x5243   block identity
0x01   CONTROL          RW      0x0001   bit 0 enable: slot strobes arm the capture
0x02   THRESHOLD_LO     RW      0x0000   bits 15:0 of the power threshold, staged
0x03   THRESHOLD_HI     RW      0x0001   bits 31:16 of the power threshold; a write
                                         commits both halves
0x04   CAPTURE_OFFSET   RW      0x0000   snapshots skipped after the strobe
0x05   SMOOTH_SHIFT     RW      0x0004   bits 2:0, smoothing shift 0 to 7
0x08   STATUS           RO      --       bit 0 core configured, bit 1 buffer full,
                                         bit 2 capture busy, bit 3 engine busy,
                                         bit 4 estimator busy
0x09   BLOCKS_KEPT      RO      0        kept blocks, modulo 2^16
0x0A   BLOCKS_DROPPED   RO      0        dropped blocks, modulo 2^16
0x0B   BEAT_ERRORS      RO      0        beat errors, modulo 2^16
0x0C   ESTIMATE_ERRORS  RO      0        block and chain delay errors, modulo 2^16
0x0D   ESTIMATES        RO      0        blocks written to the weight port, modulo 2^16
0x0E   POWER_LO         RO      0        bits 15:0 of the last block's power sum
0x0F   POWER_HI         RO      0        bits 31:16 of the last block's power sum
0x10   ABSORB_CYCLES    RO      0        absorb time of the last block, clk_ref cycles
=====  ===============  ======  =======  ===============================================

Reads of THRESHOLD_LO return the staged value. Reads of THRESHOLD_HI return
the high half of the committed threshold. Unused bits read as 0.

Status registers 0x09 to 0x10 and bits 1 to 4 of STATUS are read from the
clk_ring copy of a status snapshot, taken in one clk_quarter cycle and
refreshed continuously by the status handshake, every 6 to 8 clk_ring cycles.
A read therefore returns values that are consistent with each other and that
the core held at most 12 clk_ring cycles before the read. Bit 0 of STATUS is
``config_valid`` synchronized into clk_ring. STATUS bit 1 is set from a kept
block's end to the buffer's release, bit 2 from the arm to the keep or drop,
bit 3 from the engine taking a matrix to its result, and bit 4 from the
estimator taking a result to its last weight write, or to the end of a
block in error.

Counters in clk_quarter and clk_half are reset by ``rst_n``. The clk_ring copy
keeps its last values through a core reset and is refreshed after it. A ring
reset clears the copy, and registers 0x09 to 0x10 and bits 1 to 4 of STATUS
read 0 until the first refresh after it.

POWER_LO and POWER_HI are two reads of the copy, and near a block's end they
can come from different blocks. To read the 32-bit sum, read POWER_HI,
POWER_LO and POWER_HI again, and repeat if the two high halves differ.

3.3 Configuration transfer
--------------------------

The ring side keeps the configuration registers and a transfer register. The
transfer register is loaded from the registers only while the handshake is
idle (request low and synchronized acknowledge low), and it is then held until
the acknowledge returns low. A write while a transfer is in flight sets a
pending bit, and the newest values are sent when the handshake is idle again.
The core takes the transfer register on the rising edge of its synchronized
request, sets ``config_valid`` and raises the acknowledge. A write takes
effect in the core at most 10 clk_ring cycles after the node executes it. A
strobe before then may take the old or the new value.

The ring side starts a transfer when its reset ends, after every write to
CONTROL, THRESHOLD_HI, CAPTURE_OFFSET or SMOOTH_SHIFT, and whenever it sees
``config_valid`` low while idle.

4 Collisions and order
======================

Where requests meet on one resource, the outcome is as given in the following
table.

====================================================  ==============================================
Case                                                  Outcome
====================================================  ==============================================
ring writes during a configuration transfer           pending bit set; the newest values of every
                                                      register are sent after the acknowledge
THRESHOLD_LO written twice before THRESHOLD_HI        the last value is committed
THRESHOLD_HI written without a new THRESHOLD_LO       the staged low half from the last LO write
two configuration writes within one transfer          the core takes them together in the next
                                                      transfer; intermediate values may never reach it
slot strobe while the capture is busy or the buffer   discarded; it does not arm a later capture
is full
slot strobe before the first configuration transfer   discarded
after a core reset
strobe held high over several cycles                  arms once, on its rising edge
two strobes before the capture takes the first        one arm
read of a status register while status changes        the clk_ring copy of the last snapshot
configuration change during a capture                 the new offset and threshold apply from the
                                                      next arm; the smoothing shift from the next
                                                      chain that the estimator updates, so a block
                                                      in flight may use the old shift for its
                                                      first chains and the new one for the rest
ring flit while ring_rst_n or its synchronizer holds  dropped; ring_out_valid low
the ring in reset
tap beats, slot strobes while rst_n holds the core    ignored
====================================================  ==============================================

The ring node takes flits from the fourth clk_ring rising edge after
``ring_rst_n`` rises and drops those before the third. On the third either
can happen. The core takes its configuration only after the ring side has
sent it (section 3.3), so a slot strobe is accepted at the latest 100 ns after
``rst_n`` rises, or after ``ring_rst_n`` rises when that is later.
