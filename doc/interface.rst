.. ============================================================================
.. interface.rst
.. Ports, registers and stream format of demod
.. ============================================================================

=====================================
Afognak-DEMOD interface specification
=====================================

1 Ports
=======

The block ``demod`` has the ports below. ``LANES`` is the only parameter
(1 or 2, default 2). Widths are for ``LANES`` = 2. Inputs are sampled on
the rising edge of the clock given in the table.

=====================  ===  =====  ============  ===============================
Port                   Dir  Width  Clock         Function
=====================  ===  =====  ============  ===============================
clk_hr                 in   1                    converter clock, 90 MHz
clk_lr                 in   1                    converter clock, 62.5 MHz
scan_clk               in   1                    scan shift clock, 25 MHz
rate_sel               in   1      async         0 selects clk_hr, 1 clk_lr
sample_rst_n           in   1      async         sample domain reset, low active
adc_data               in   144    sample        two samples, see section 4
adc_valid              in   1      sample        the word on adc_data is valid
adc_trace_start        in   1      sample        lane 0 starts a trace
clk_sys                in   1                    stream clock, 75 MHz
sys_rst_n              in   1      async         stream side reset, low active
m_axis_tdata           out  64     clk_sys       {amplitude, phase}
m_axis_tuser           out  4      clk_sys       beat flags, see section 6.3
m_axis_tlast           out  1      clk_sys       last beat of a trace
m_axis_tvalid          out  1      clk_sys       AXI4-Stream valid
m_axis_tready          in   1      clk_sys       AXI4-Stream ready
clk_ring               in   1                    register ring clock, 25 MHz
ring_rst_n             in   1      async         ring node reset, low active
ring_in_data           in   16     clk_ring      ring word from upstream
ring_in_valid          in   1      clk_ring      ring word valid
ring_out_data          out  16     clk_ring      ring word to downstream
ring_out_valid         out  1      clk_ring      ring word valid
scan_mode              in   1      static        test mode
scan_en                in   1      static        scan shift enable
scan_in                in   8      scan          chain inputs
scan_out               out  8      scan          chain outputs, 0 unless scan_mode
=====================  ===  =====  ============  ===============================

"Sample" is the clock selected by the clock mux (section 3). With
``LANES`` = 1 only lane 0 (``adc_data[71:0]``) is read.

2 Reset
=======

Each domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer in that domain. A reset of one domain alone
has the effects below.

=============  ===============================================================
Reset          Effect of this reset alone
=============  ===============================================================
sample_rst_n   The datapath is reset, and the sample clock stops at the
               second falling edge of the running leg's clock (section 3).
               The stream side discards the FIFO contents and, if a trace is
               open on the stream, presents a cut beat (section 6.4). For up
               to three rising edges of clk_sys after the assertion the
               stream side may still load beats from the FIFO. The beat
               presented on m_axis when the reset asserts stays presented
               until it is accepted. After release a restart follows
               (section 7).
sys_rst_n      m_axis_tvalid goes low at once and the beat held on the
               stream is lost. The FIFO is emptied on both sides. The sample
               side drops bins until both sides are ready again and then
               writes from the first trace whose bin 0 reaches the FIFO
               after both sides are ready.
ring_rst_n     Every register returns to its reset value. Ring words are
               neither accepted nor forwarded (ring_out_valid is 0). The
               datapath keeps its running configuration and takes the
               register values at its next restart.
=============  ===============================================================

After ``ring_rst_n`` rises, the first ring word that is accepted is the one
presented at the third rising edge of clk_ring. Words at the first two
edges are ignored and are not forwarded. After ``sys_rst_n`` rises, the
stream can present a beat from the third rising edge of clk_sys onwards.
After ``sample_rst_n`` rises, the converter input is ignored until the
restart ends (STATUS.BUSY is 0).

In scan mode (``scan_mode`` = 1) each synchronizer is bypassed and the
domain's reset follows its reset port.

3 Clocks and rate switching
===========================

The sample domain is clocked by a glitch-free mux of clk_hr and clk_lr,
with scan_clk on a test leg selected statically by ``scan_mode``. The input
clocks are taken as having 50% duty.

``rate_sel`` is asynchronous. It is synchronized once, on the falling edge
of clk_hr, into a single request that drives both legs. The request is
frozen until the leg it names reports on and the other leg reports off, so
a pulse on ``rate_sel`` that is shorter than a switch leaves at most one
switch pending and never turns both legs on. The active leg turns off
first, and the other leg turns on only after it has seen the first leg off.
The mux output stays low through the hand-over. Every high and low phase
at the mux output is at least 5.5 ns long. Both clk_hr and clk_lr must run
while a switch may take place, because the request is synchronized on
clk_hr and each leg turns on and off on its own clock.

When ``sample_rst_n`` asserts, the running leg turns off at the second
falling edge of its own clock, so the mux output can carry two more whole
cycles and every phase keeps its length. From the fifth falling edge of
clk_hr after the assertion both functional legs are held off, also a leg
whose clock does not run, whether it rests high or low, and they stay off
while the reset stays asserted. At the release they are held off in the
same way if clk_hr has not yet given five falling edges, and they stay off
until the second falling edge of clk_hr after the release. Then the leg
that the synchronized request names starts, whatever state the legs had at
power-up, so clk_lr may be stopped while ``rate_sel`` stays low. Every
start of a leg, including the start that ends a ``rate_sel`` pulse too
short to complete a switch, causes a restart (section 7).

``sample_rst_n`` must stay asserted for at least 40 ns, and for at least
40 ns after clk_hr or clk_lr starts if that clock starts while the reset
is asserted. A running leg is then off before the release, where the
legs are turned off without regard to the phase of their clocks.

The running leg selects which set of K, G and D registers a restart loads
(section 8). STATUS.RATE and ``m_axis_tuser[3]`` report the rate of the
loaded configuration, which changes as the restart after a switch ends.

4 Converter input
=================

A word on ``adc_data`` is taken when ``adc_valid`` is 1. Each lane holds one
sample of six 12-bit two's-complement fields. Lane 0 is the earlier sample.

========  ============  =========  =========================
Bits      Field         Bits       Field
========  ============  =========  =========================
11:0      X I, lane 0   83:72      X I, lane 1
23:12     X Q, lane 0   95:84      X Q, lane 1
35:24     Y I, lane 0   107:96     Y I, lane 1
47:36     Y Q, lane 0   119:108    Y Q, lane 1
59:48     R I, lane 0   131:120    R I, lane 1
71:60     R Q, lane 0   143:132    R Q, lane 1
========  ============  =========  =========================

X and Y are the two receiver polarizations and R is the reference
interferometer. The converter has no back-pressure. Samples are numbered n
= 0, 1, 2 and so on, in the order lane 0, lane 1 of each valid word, from
the first valid word after a restart. A word with ``adc_valid`` = 0 holds no
sample and is not counted.

``adc_trace_start`` = 1 on a valid word marks its lane 0 sample as the
first sample of a trace. A trace start on sample n is taken only if n >=
D + G, counted from the restart. Earlier trace starts are ignored.

5 Processing
============

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity). Angles are unsigned 16-bit fractions of
a turn (65,536 per turn) and wrap modulo 2^16. The processing is exact: the
model and the RTL give the same bits.

5.1 CORDIC steps
----------------

Both CORDIC forms use 14 steps, i = 0 to 13, with the angle table

    A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

(``round(atan(2^-i) * 65536 / (2 pi))``). The gain of 14 steps is
K14 = 1.646760.

*Vectoring* VEC(x0, y0) gives the angle of (x0, y0):

1. If x0 < 0 then x = -x0, y = -y0 and z = 32768, else x = x0, y = y0 and
   z = 0.
2. For each step i: if y >= 0 then (x, y, z) becomes (x + (y >>> i),
   y - (x >>> i), z + A[i]), else (x - (y >>> i), y + (x >>> i), z - A[i]).
   The three updates use the values from before the step.
3. The angle is z modulo 2^16, and the magnitude is x (about K14 times the
   input magnitude).

*Rotation* ROT(x0, y0, a) turns (x0, y0) by the angle a (counter-clockwise):

1. If a is in 16384 to 49151 then x = -x0, y = -y0 and a = a - 32768,
   else x = x0 and y = y0. a is then read as a signed 16-bit number,
   between -16384 and 16383.
2. For each step i: if a >= 0 then (x, y, a) becomes (x - (y >>> i),
   y + (x >>> i), a - A[i]), else (x + (y >>> i), y - (x >>> i), a + A[i]).
3. The result is (x, y), with gain K14.

No intermediate value overflows at the widths of section 5.2.

5.2 Units and number formats
----------------------------

For sample n, with D, G, K and N from the running configuration:

==================  =============================================  ============
Quantity            Definition                                     Format
==================  =============================================  ============
Delta(n)            angle of VEC(4 R_I, 4 R_Q)                     u16 angle
phi(n)              phi(n-D) + Delta(n), where phi(n-D) is 0 for   u16 angle
                    n < D
P_X(n)              X(n) conj X(n-G), 0 for n < G                  2 x s25
P_Y(n)              Y(n) conj Y(n-G), 0 for n < G                  2 x s25
S(n)                P_X(n) + P_Y(n)                                2 x s26
psi(n)              phi(n) - phi(n-G), phi(n-G) is 0 for n < G     u16 angle
C(n)                ROT(S(n), -psi(n)) >>> 3, each component       2 x s24
B(t, b)             sum of C over the K samples of bin b of trace  2 x s32
                    t
theta(t, b)         angle of VEC(B)                                u16 angle
A(t, b)             magnitude of VEC(B)                            u32
==================  =============================================  ============

For a complex z = I + jQ, z(n) conj z(n-G) has the real part I(n) I(n-G)
+ Q(n) Q(n-G) and the imaginary part Q(n) I(n-G) - I(n) Q(n-G). With 12-bit
inputs every magnitude stays below the format's range: S is at most 2^24,
C at most 2^21.72 and B at most 2^29.72. The gain from S to C is K14 / 8.

5.3 Traces and bins
-------------------

Sample j of a trace (j = 0 at its trace start) belongs to bin j / K,
rounded down. Bins 0 to N-1 are formed, and samples from N K onwards are
ignored until the next trace start. A trace start that comes before bin
N-1 is complete ends the trace, and its partial bin is dropped. A bin is
complete when its K-th sample has been summed.

5.4 Phase unwrap
----------------

Each bin b keeps a running phase Phi(b), a 32-bit number with 65,536 per
turn that wraps modulo 2^32. Let s be the seed count, which a restart
sets to 0 and which stays 0 while the stream FIFO is not ready on both
sides (after a reset of either side). For each complete bin b of each trace, in order:

* If b >= s the bin is *seeded*: Phi(b) = theta sign-extended to 32 bits.
* Otherwise Phi(b) = Phi(b) + w, where w is theta - Phi(b)[15:0] taken as
  a signed 16-bit number (from -32768 to 32767).

Phi(b) is updated for every complete bin, whether or not its beat reaches
the stream. When the beat of bin b is written into the FIFO, s becomes the
larger of s and b + 1. So every bin is seeded, and flagged, in the trace
in which its beat first reaches the stream after a restart. Beats lost in
the FIFO at a reset of the stream side are covered because the count starts
again. Note that Phi[15:0] always equals theta.

6 Stream output
===============

6.1 Beat format
---------------

Every beat is one bin, or a cut beat that carries no bin.

==============  ==========  ===================================================
Field           Bits        Content
==============  ==========  ===================================================
tdata[31:0]     32          Phi(b), 0 in a cut beat
tdata[63:32]    32          A(t, b), unsigned, 0 in a cut beat
tuser[0]        1           FIRST: bin 0 of its trace
tuser[1]        1           SEED: Phi was seeded (section 5.4)
tuser[2]        1           CUT: a cut beat
tuser[3]        1           RATE: the loaded rate, 0 for clk_hr, 1 for clk_lr
tlast           1           last beat of the trace
==============  ==========  ===================================================

The stream follows AXI4-Stream: a beat is transferred on a rising edge of
clk_sys with tvalid and tready both 1, and a presented beat does not
change until it is transferred. Beats leave in bin order.

6.2 Trace framing
-----------------

Every trace on the stream begins with a beat flagged FIRST and ends with
a beat with tlast. A complete bin other than bin N-1 is held until the next
bin of its trace is complete or a trace start arrives. Bin N-1 is released
with tlast as soon as it is complete. A trace ended early by a trace start
ends with its last complete bin, with tlast and without CUT. A trace
start that arrives before bin 0 is complete leaves nothing on the stream.
With N = 1 one beat carries FIRST and tlast.

A trace is *open* on the stream from its FIRST beat until its tlast beat.

6.3 Overflow
------------

The stream FIFO has 16 entries besides the output register that presents
the beat on m_axis. One entry is kept in reserve. A bin's beat is written
only if at least two entries are free as seen by the sample side. When a
bin cannot be written:

* if its trace is open, a cut beat is written into the reserve entry and
  closes the trace,
* the bin and the rest of its trace are dropped, and
* DROPPED advances by one for each bin dropped this way.

DROPPED starts from 0 at sample reset and holds at 0xFFFF once it gets
there, until the next sample reset. A reading of 0xFFFF therefore means
that 65,535 or more bins were dropped. Bins dropped while the FIFO is not
ready (section 2) are not counted, and neither is a held bin that a
restart drops.

6.4 Cut beats
-------------

A cut beat has tdata = 0, CUT = 1, FIRST = 0, SEED = 0, the loaded RATE and
tlast = 1. It is written when overflow cuts an open trace, at a restart
that finds a trace open (the held bin is dropped), and by the stream side
after a sample reset if its last presented beat had no tlast. A cut beat
of the stream side carries the RATE of the beat before it.

6.5 Throughput
--------------

With ``LANES`` = 2 the block takes one valid word every sample clock cycle
without stall, in both rates. On back-to-back traces of exactly N K
samples, with m_axis_tready held at 1, every bin reaches the stream for K
from 4 to 256 and N from 1 to 2,048.

7 Restart
=========

A restart follows sample reset release, every start of a clock leg and
every APPLY (section 8.3). During a restart the converter input is
ignored and STATUS.BUSY is 1. A restart

1. stops taking converter words,
2. fetches the register values over the configuration transfer,
3. waits 128 sample-clock cycles so that no earlier sample is still in
   the datapath,
4. loads the set for the running leg, drops any held bin and, if a trace
   is open, writes a cut beat,
5. sets the seed count to 0, and
6. takes converter words again. The first valid word after this holds
   sample 0.

At the start of a leg the converter input is ignored from the new leg's
first rising edge, so every word of the new leg waits for the restart to
end. An APPLY's restart stops taking words later: a word presented up to
the seventh rising edge of the sample clock after the clk_ring edge that
takes the CONTROL write is still taken, and up to the eighth where the
APPLY flag meets its synchronizer's setup window. Such words count in the
epoch before the restart.

An event during a restart starts it again from step 1. Output resumes at
the first trace start on a sample n >= D + G.

8 Register ring
===============

8.1 Frames
----------

The ring carries 16-bit words. A node registers each word, so a word
taken at one rising edge of clk_ring is presented on ring_out at the next.
A frame is two words, a header and a data word, which may be separated by
idle cycles. After ring reset the first word taken is a header.

==========  =================================================================
Bits        Header field
==========  =================================================================
15          DONE, set by the addressed node
14          WRITE (1) or READ (0)
13:8        NODE, the node address
7:0         REG, the register address
==========  =================================================================

This node's address is 1. A frame with NODE = 1 and DONE = 0 is addressed
to this node. The node forwards it with DONE = 1. For a write, the data
word is forwarded unchanged and written into the register as it passes.
For a read, the data word is replaced by the register's value at the
cycle in which the data word is taken. Every other frame is forwarded
unchanged. A read of an unmapped address returns 0, and a write to an
unmapped or read-only address is ignored. Both are still marked DONE.

8.2 Register map
----------------

The registers are 16 bits wide. Reset values are given in hexadecimal.
Unlisted bits read 0 and ignore writes, and writing APPLY = 0 has no
effect.

======  ===========  ===  =======  ==============================================
Addr    Name         R/W  Reset    Content
======  ===========  ===  =======  ==============================================
0x00    ID           R    0xD302   block identifier, revision 1.1 and later
0x01    CONTROL      R/W  0x0000   bit 0 APPLY: write 1 to request a restart,
                                   reads 1 until the restart fetches the values
0x02    STATUS       R    0x0000   bit 0 RATE (rate of the loaded configuration;
                                   after a switch it changes as the restart
                                   ends), bit 1 BUSY (restart in progress),
                                   bit 2 READY (stream FIFO ready on both sides)
0x03    DROPPED      R    0x0000   bins dropped by overflow since sample reset,
                                   saturating at 0xFFFF (section 6.3)
0x04    K_HR         R/W  0x0010   samples per bin at clk_hr
0x05    K_LR         R/W  0x000C   samples per bin at clk_lr
0x06    G_HR         R/W  0x0040   gauge length in samples at clk_hr
0x07    G_LR         R/W  0x002C   gauge length in samples at clk_lr
0x08    D_HR         R/W  0x0040   interferometer delay in samples at clk_hr
0x09    D_LR         R/W  0x002C   interferometer delay in samples at clk_lr
0x0A    N            R/W  0x0100   bins per trace, both rates
======  ===========  ===  =======  ==============================================

Revision 1.0 read ID as 0xD301 and wrapped DROPPED modulo 65,536.
Revisions 1.2, 1.3 and 2.0 keep the ports and registers of revision 1.1
and read ID as 0xD302 (Afognak-DEMOD specification, sections 10, 11 and
13). Revisions 1.0 to 1.2 and 2.0 take the words of a new leg's first
five edges into the epoch before the restart, and turn the running leg
off at once at a sample reset.

STATUS and DROPPED are synchronized from the other domains. They may lag
the datapath by a few clk_ring cycles, and DROPPED may read any value in
the two clk_ring cycles after a sample reset.

8.3 Ranges
----------

A written value is clamped to its range as it is written, and a read
returns the clamped value.

=====  ======  ======
Field  Least   Most
=====  ======  ======
K      4       256
G      4       512
D      16      1,000
N      1       2,048
=====  ======  ======

The 16-bit data word is compared as an unsigned number. Values below the
least become the least, and values above the most become the most.

8.4 Configuration transfer
--------------------------

A restart fetches all seven configuration registers through a four-phase
handshake with the ring domain. The ring side copies the registers into a
shadow when the request arrives and holds the shadow until the request
falls. Writing CONTROL.APPLY = 1 sets the APPLY flag. The flag causes a
restart and is cleared when that restart's fetch copies the registers.

9 Requests that meet
====================

=============================================  ================================
Case                                           Outcome
=============================================  ================================
Ring write to K, G, D or N during a restart's  The fetch takes the value before
fetch                                          or after the write, whichever
                                               the shadow copy saw. The next
                                               restart takes the new value.
APPLY during a restart, before its fetch       Merged into that restart.
APPLY during a restart, after its fetch        A second restart follows.
Two rate_sel changes within one switch         The request is frozen; the
                                               later level is taken after the
                                               switch completes.
Restart with a bin held in the decimator       The bin is dropped; a cut beat
                                               closes an open trace.
Trace start on the sample after bin N-1's      Bin N-1 leaves with tlast; the
last sample                                    new trace starts normally.
Sample reset while a beat is presented         The beat stays until accepted.
Overflow and restart cut in the same trace     One cut beat; the trace is
                                               closed once.
P memory read and write-back on one word       The read is served first, and
                                               takes the in-flight value.
=============================================  ================================

10 Scan
=======

``scan_out`` is 0 while ``scan_mode`` is 0. With ``scan_mode`` = 1 and
``scan_en`` = 1 the eight chains shift: chains 0 to 5 on scan_clk through
the mux's test leg, chain 6 on clk_sys and chain 7 on clk_ring. With
``scan_mode`` = 1 and ``scan_en`` = 0 the flops capture their functional
inputs. ``scan_en`` has no effect while ``scan_mode`` is 0. ``scan_en``
changes only while the clocks are stopped, at least one scan_clk period
ahead of the next edge. The clock mux's own flops are not scanned.
