.. ============================================================================
.. specification.rst : Orust-PCS receive logical PHY specification
.. ============================================================================

=====================================
Orust-PCS Receive Logical PHY
=====================================

1 Design
========

Orust-PCS is the x4 receive logical physical layer of one PCIe 6.0 switch
port, built in ASAP7 for a 1.0625 GHz core clock. Four lanes of 64-bit PIPE
receive data arrive on their own recovered clocks. Each lane is aligned,
searched for ordered sets and descrambled, then written into an elastic
buffer whose read side runs on core_clk and also serves as the deskew buffer.
The top deskews the lanes, applies lane reversal and x2/x1 degrade,
assembles 256-byte flits into a 64-flit store, corrects single-symbol errors
on read-out, checks the 64-bit CRC and delivers a valid/ready flit stream to
the data link layer. A training block follows equalization and L0s exit and
signals the transmit partition.

The design has two levels. The lane partition is hardened once and placed
four times under the top.

The levels are listed in the following table.

=========  ==========  =====================  ==================
level      module      instances              signoff name
=========  ==========  =====================  ==================
partition  orust_lane  u_lane0 to u_lane3     orust_lane
top        orust_pcs   1                      orust_pcs
=========  ==========  =====================  ==================

The base specification referred to below is the PCI Express Base
Specification, Revision 6.0, chapter 4 (Physical Layer Logical Block). This
design implements the subset of its Flit Mode receive rules that is stated
here, and where this document differs, this document is the one that is
implemented and verified.

2 Lane Stream Format
====================

2.1 Symbols and words
---------------------

Each lane carries a serial bit stream. Eight bits form a symbol, bit 0
first, and eight symbols form a 64-bit word. In a word, symbol s occupies
bits [8s+7:8s] and symbol 0 is first on the wire. The PIPE interface
delivers 64 consecutive stream bits per rx_clk cycle with pipe_rx_valid
high, the earliest bit in bit 0. The PHY does not align the stream, so a
word boundary can fall at any of 64 bit offsets.

A cycle with pipe_rx_valid low carries no bits and is ignored by the lane.

2.2 Blocks
----------

After alignment the stream is a sequence of blocks. Every block starts at a
word boundary, and a new block can start only where the previous block
ended. Such a word is called an ordered-set position.

The block types are listed in the following table. Symbol values are
hexadecimal and unscrambled.

========  ======  ===================================================  ==========
block     words   content                                              scrambled
========  ======  ===================================================  ==========
EIEOS     2       word 0 all 00h, word 1 all FFh                       no
TS1       2       symbols 0 to 3 are 1Eh, symbols 4 to 15 are fields   4 to 15
TS2       2       symbols 0 to 3 are 2Dh, symbols 4 to 15 are fields   4 to 15
EIOS      2       all 16 symbols 66h                                   no
SKP       1 to 4  one or more SKP words (8 x AAh), then one SKP_END    no
                  word (symbols 0 to 3 E1h, symbols 4 to 7 00h)
flit      C       one chunk of flit bytes, C words (2.4)               yes
========  ======  ===================================================  ==========

A transmitter sends a SKP ordered set as two SKP words and one SKP_END word.
The receiver removes or adds whole SKP words, at most one of each in one SKP
ordered set, so a SKP ordered set read from an elastic buffer has one to
three SKP words.

At an ordered-set position a word is classified by its raw, undescrambled
content, in this order: all 64 bits zero is EIEOS; symbols 0 to 3 all 1Eh is
TS1; all 2Dh is TS2; all eight symbols 66h is EIOS; all eight symbols AAh is
SKP. Any other word starts a flit chunk. Inside a SKP ordered set, each
following word is either another SKP word (all eight symbols AAh) or its
SKP_END word, recognized by symbols 0 to 3 alone, which ends the set. A
word that is neither ends the SKP ordered set as an error: it is tagged as
the start of a flit chunk.

EIEOS word 0 and the SKP word are the two identifiers that fill a whole
word, and they are also recognized away from an ordered-set position. Such
a word inside a two-word block or a flit chunk, or EIEOS word 0 inside a SKP
ordered set, cuts the block in progress short and starts its own ordered
set, and the framing restarts there. No other word is compared with
identifiers away from an ordered-set position. A false match in scrambled
flit data has a probability of 2^-64 a word.

The lane's framing is regained in this way at the next SKP ordered set or
EIEOS after any misframe. A flit chunk with a first word that happens to
match a 32-bit identifier is misread, which happens about once in 2^32
chunks of scrambled data. The chunks up to the next SKP ordered set or
EIEOS are then framed wrongly, and each fails the flit CRC or the deskew
check, which flushes the link (4.3). A change of the lane's width (4.2)
leaves no chunk count that holds, so no block starts after it until the
next SKP ordered set or EIEOS.

2.3 Scrambling
--------------

Each lane has its own 23-bit LFSR with the polynomial
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1 (base specification, Flit Mode
scrambling rules). For each stream bit, in stream order, the scrambling bit
is the LFSR's bit 22, after which the LFSR is shifted left by one and, if the
scrambling bit was 1, XORed with 210125h. The stream bit on the wire is the
data bit XOR the scrambling bit.

The LFSR advances over every bit of flit chunks and of TS1 and TS2 blocks,
including the identifier symbols, which are sent unscrambled. It holds over
SKP, SKP_END and EIOS words. After the last word of an EIEOS it is loaded
with the seed of the lane's logical lane number.

The seeds are listed in the following table.

============  ========
logical lane  seed
============  ========
0             1DBFBCh
1             0607BBh
2             1EC760h
3             18C0DBh
============  ========

2.4 Flit striping
-----------------

A flit is 256 bytes. It is striped over the W active logical lanes (W is 4,
2 or 1): flit byte b is carried by logical lane b mod W, as byte b div W of
that lane's chunk. Chunk byte n is symbol n mod 8 of chunk word n div 8. A
chunk is therefore C = 32 / W words, that is 8 words at x4, 16 at x2 and 32 at
x1. Ordered sets stand between chunks, and every active lane carries the same
sequence of blocks.

2.5 Flit layout
---------------

The flit layout is given in the following table.

===========  ======================================================
bytes        content
===========  ======================================================
0 to 241     payload, not interpreted by Orust-PCS
242 to 249   CRC, byte 242 holding CRC bits 63 to 56
250 to 255   FEC check bytes, two for each codeword
===========  ======================================================

The CRC is computed over the message formed by bytes 0 to 241 followed by
fourteen zero bytes, each byte bit 7 first. The CRC register starts at zero.
For each message bit, the feedback is register bit 63 XOR the message bit,
the register is shifted left by one, and if the feedback is 1 it is XORed
with the polynomial 42F0_E1EB_A9EA_3693h. The final register value is the
CRC, with no final inversion.

The FEC works in GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1
(11Dh) and alpha = 02h. Codeword c (0, 1 or 2) holds the flit bytes b with
b mod 3 = c, at position k = b div 3. Codeword 0 therefore has 86 bytes and
codewords 1 and 2 have 85. Its syndromes are S0 = XOR of its bytes and
S1 = XOR of alpha^k times byte k. The transmitter sets the check bytes so
that both syndromes of every codeword are zero, after the CRC has been
placed.

On receipt, a codeword with S0 = S1 = 0 is taken as correct. With both
nonzero, k = (log S1 - log S0) mod 255; if k is below the codeword's length,
byte 3k + c is corrected by XOR with S0, otherwise the codeword is
uncorrectable. With exactly one syndrome zero the codeword is uncorrectable.
The CRC is checked on the corrected flit.

3 Lane Partition
================

3.1 Units
---------

The lane partition contains the following units, in data-flow order from
its south edge to its north edge.

=============  ==========  ===================================================
unit           clock       function
=============  ==========  ===================================================
lane_input     rx_clk      three PIPE input stages, the first at the south
                           edge, free clock
block_aligner  rx_clk      128-bit window, barrel shifter, EIEOS lock
os_detector    rx_clk      block framing and classification of raw words
descrambler    rx_clk      per-lane LFSR, 64 bits a cycle
eb_write       rx_clk      write pointer, SKP drop, Gray pointer out
eb_storage     rx_clk      EB_DEPTH entries of 64 data bits and 8 tag bits
eb_read        core_clk    read pointer, SKP add, marker look-ahead, read
                           register at the north edge
lane_control   both        root clock gates, reset synchronizers, flush
                           handshake, status synchronizers
=============  ==========  ===================================================

3.2 Block alignment
-------------------

The aligner keeps a 128-bit window, the previous word in bits 63:0 and the
current word in bits 127:64. The aligned word at offset k (0 to 63) is
window bits [k+63:k].

While unlocked, the aligner searches every offset in each valid cycle. An
EIEOS is found at offset k when window bits [k+63:k] are all zero and bit
k+64 is one. The lowest such k is taken, the lane locks at k, and the
aligned word in that cycle is EIEOS word 0, which is the first word passed
on. While locked, an EIEOS found at the lock offset confirms the lock. An
EIEOS found at another offset moves the lock to that offset and counts as a
loss of lock. Lock is also cleared, without counting as a loss, when the
lane enters electrical idle (3.6), and by the lane's rx reset. The
previous word of the window is discarded at idle entry and at rx reset, so
no EIEOS is found across an idle period or a reset.

At offset 0 the aligned word is the current word itself, which is complete
as soon as it arrives. It is passed on when the next valid word arrives, or
in the first cycle without a valid word if that comes first, and it is
passed on exactly once. A block that ends on the last valid word ahead of
electrical idle is therefore passed on whole at every offset.

3.3 Tags
--------

Every word written to the elastic buffer carries an 8-bit tag, defined in
the following table.

======  ========  =========================================================
bits    field     meaning
======  ========  =========================================================
2:0     kind      0 flit data, 1 TS1, 2 TS2, 3 EIEOS, 4 EIOS, 5 SKP,
                  6 SKP_END
3       first     first word of a block (flit chunk or ordered set). When
                  the first SKP word of a set is dropped, the next word
                  written carries the flag. The repeated copy of an added
                  SKP word does not.
4       marker    deskew marker: a SKP_END word, or EIEOS word 1
7:5     spare     zero
======  ========  =========================================================

The data stored with a tag is the descrambled word. Ordered-set symbols that
are sent unscrambled are stored as received.

3.4 Elastic buffer
------------------

The buffer has EB_DEPTH entries (20 to 28, set to 28 after the first
synthesis, section 11). The write side runs
on rx_clk and the read side on core_clk. Both pointers count modulo
2 x EB_DEPTH in a reflected Gray code that uses the middle 2 x EB_DEPTH codes
of the 6-bit sequence, so that consecutive codes, including the wrap, differ
in one bit. Each pointer crosses to the other side through a two-stage
synchronizer. Each side computes the fill from its own pointer and the
synchronized one.

The thresholds are listed in the following table. Their derivation is in
section 8.

==============  =============  ==============================================
name            value          use
==============  =============  ==============================================
EB_START        6              read-side fill at which a lane reports ready
EB_LOW          4              read-side fill below which a SKP word is added
EB_HIGH         16             write-side fill at or above which a SKP word
                               is dropped
MAX_SKEW        EB_DEPTH - 20  largest lane-to-lane skew handled, in words,
                               8 at the built depth
DESKEW_RANGE    10             longest hold, in read slots, before a deskew
                               error
==============  =============  ==============================================

The write side writes one word in each valid rx_clk cycle while the lane is
locked and writing. After a flush or an idle exit, writing starts at the
next word that starts an ordered set. A SKP word is dropped instead of
written when the write-side fill is at or above EB_HIGH and no SKP word has
been dropped in that ordered set. A full buffer is never overwritten: the
word is lost and the sticky overflow flag is set until the next flush.
After an EIOS has been written, the write side stops until its rx gate has
closed for electrical idle (3.6). The first rx_clk edge after the gate
opens again discards the word that the pipeline held while it was closed.

The read side reads on the top's read strobe (dsk_read). A read of a SKP
word, when the read-side fill is below EB_LOW and no SKP word has been added
in that ordered set, puts the word in the read register without advancing
the read pointer, so the word is read twice. A read strobe while the buffer
is empty is an underflow and gives one sts_underflow pulse in the next
cycle, also while the core gate is closed (3.6). The read register holds
its word for exactly one cycle (eb_valid).

3.5 Flush handshake
-------------------

A flush empties the buffer on both sides. The core side starts it on
dsk_flush, on its own core reset, or when the rx side has been reset. It
clears the read pointer and sends a flush request to the rx side, which
clears the write pointer, stops writing and acknowledges. The lane reports
sts_flushed while the request and the acknowledgement are both high. The
request falls once dsk_flush is low and the acknowledgement has been seen,
and the rx side resumes writing only after its request has fallen. While a
side is in flush it ignores the other side's pointer, so no Gray pointer is
used while it moves by more than one code.

3.6 Electrical idle and clock gating
------------------------------------

Each lane has a root clock gate on rx_clk and one on core_clk. A gate is
enabled while its domain is active, while any reset or flush that clears
registers behind it is asserted, and while scan_en is high. The rx gate
closes after pipe_rx_elec_idle has been synchronized and the lane has
written its EIOS, or 16 rx_clk cycles after the synchronized idle with no
EIOS. A locked lane writes both words of its EIOS at any bit offset, also
when the EIOS ends on the last valid word before pipe_rx_elec_idle rises
(3.2), so a normal idle entry never waits for the fallback. Valid PIPE
words that arrive while pipe_rx_elec_idle is already high are processed
until the gate closes. When the fallback closes it, the words still in the
input, aligner, detector and descrambler stages are lost with those that
arrive while it is closed, which the missing EIOS makes an error case
anyway. An aligned word is lost when input stage 1 takes the PIPE word that
holds its last bit 12 or more edges after the edge at which the idle
synchronizer first samples the rise, and 11 or more at offset 0 (the gate
passes its last edge 18 edges after that edge, one synchronizer edge, 16
cycles and the gate's state register, and a word reaches the buffer 7 edges
after input stage 1 takes it, 7.5). The core gate closes once the lane is
idle and its buffer is empty. sts_underflow is registered on the free
core_clk, because a strobe into the closed gate clocks nothing behind it.
Block lock is cleared at idle entry, the fallback included, so a lane
whose pipe_rx_elec_idle falls again while a flit arrives writes again from
the next EIEOS, and the chunk in progress ends short (4.5).

The three PIPE input stages, the idle synchronizer and the gate control
stay on the free rx_clk. No word is lost at idle exit, even when the first
valid word arrives in the same rx_clk cycle in which pipe_rx_elec_idle
falls. The rx gate is enabled as soon as the synchronized idle is low, one
edge before its closed state is cleared. The exit is given in the following
table for the first valid word W0. E0 is the first rx_clk edge after
pipe_rx_elec_idle falls, and the two middle columns are for a synchronizer
that takes the fall at E0 or, with the fall close to E0, at E1.

====  =============================  =============================  ==============
edge  idle taken at E0               idle taken at E1               W0
====  =============================  =============================  ==============
E0    synchronizer stage 1 low       synchronizer stage 1 high      input stage 1
E1    synchronized idle low, gate    synchronizer stage 1 low       input stage 2
      enabled
E2    first gated edge, no valid     synchronized idle low, gate    input stage 3
      word for the aligner           enabled
E3    aligner takes W0               first gated edge, aligner      aligner window
                                     takes W0
====  =============================  =============================  ==============

The third input stage is the margin for the late case. The aligner's
previous word was discarded at idle entry, so W0 cannot complete a stale
EIEOS.

The top has a root gate on the core_clk of its datapath (crossbar,
assembler, syndrome, store and read-out). It closes after 16 consecutive
core cycles in WAIT or IDLE in which every active lane reports electrical
idle, the store is empty and the read-out holds no word, and it opens in
the cycle after any of these ends. It is open while core reset is asserted
and while scan_en is high. Every entry into FLUSH is held as a level for
the whole FLUSH state, so that the gated assembler sees it after the gate
opens. The state machine, the APB handshake and training_control stay on
the free core_clk.

4 Top
=====

4.1 Units
---------

The top contains the following units.

================  ==========  ================================================
unit              clock       function
================  ==========  ================================================
deskew_control    core_clk    read cadence, marker hold, flush control
lane_crossbar     core_clk    lane reversal and x4, x2, x1 selection
flit_assembler    core_clk    de-striping into 256-bit words, flit framing,
                              ordered-set removal
fec_syndrome      core_clk    syndromes of the three codewords, correction
                              entry
flit_store        core_clk    four 256x128 macros in two banks, 64-entry
                              correction table
fec_correct       core_clk    single-symbol correction on read-out
crc_check         core_clk    64-bit CRC, 256 bits a cycle, two stages
flit_output       core_clk    valid/ready stream and per-flit status
training_control  core_clk    equalization phase, presets, L0s exit
apb_registers     apb_clk     APB port and the handshake to core_clk
================  ==========  ================================================

4.2 Lane mapping
----------------

CTRL.width selects x4, x2 or x1 and CTRL.reverse selects lane reversal.
Logical lane l is carried by physical lane l, or by physical lane 3 - l when
reversed. The active physical lanes are 0 to W-1, or 4-W to 3 when
reversed. Each physical lane is given its logical lane number for its LFSR
seed. Width and reversal are taken from CTRL only while the flit path is
flushed (4.3), so a change written while flits run takes effect at the next
flush.

4.3 Flit path states
--------------------

The flit path is in one of the states of the following table.

=======  ===========================================================  ========================
state    behaviour                                                    left when
=======  ===========================================================  ========================
FLUSH    dsk_flush to every lane, nothing read                        every active lane
                                                                      reports sts_flushed,
                                                                      CTRL.enable is 1
WAIT     nothing read                                                 every active lane reports
                                                                      sts_ready
ALIGN    active lanes read on the cadence, every word discarded       the first deskew completes
RUN      words assembled into flits, ordered sets removed             flush cause, or EIOS read
IDLE     nothing read, lanes in electrical idle                       every active lane reports
                                                                      sts_ready after 6 cycles
                                                                      in IDLE (to ALIGN)
=======  ===========================================================  ========================

Inactive lanes are held in flush in every state. FLUSH does not wait for
them, so a lane outside the link may stay in its rx reset. Core reset
enters FLUSH. Reading starts within 4 core cycles of the cycle in which the
last active lane reports sts_ready. Lanes that start writing at different
ordered sets after a flush either overflow in WAIT or fail the deskew in
ALIGN (4.4), and the flush then repeats with its error flag. An EIOS read
in ALIGN was written before the flush released and is discarded like the
other ALIGN words, so only an EIOS read in RUN leads to IDLE. A link that
enters electrical idle before its first deskew therefore ends ALIGN with an
underflow flush.

The flush causes, each raising its err_* flag for one cycle, are: an
overflow on an active lane; an underflow on an active lane that has not
read both words of an EIOS in RUN; a loss of lock or an rx reset on an
active lane, except an rx reset at rest as given below; a hold longer than
DESKEW_RANGE, or markers of different kinds at a deskew (4.4); a chunk out
of frame (4.5); and active lanes whose words differ in kind or in the first
flag in one read cycle of RUN (SKP and SKP_END count as one kind there, since an add or drop leaves
lanes one SKP word apart until the marker). Events of one kind in the same
cycle, on several lanes, give one pulse. An rx reset during FLUSH may or
may not raise err_lock. A pulse on trn_flush and CTRL.enable low also enter FLUSH,
without an error flag. A flush discards the flit in progress, including a flit whose last word
was read just before an underflow. Every entry
into FLUSH other than by core reset marks the next flit stored with
flit_gap, because flits on the line are lost while the path is flushed.

One rule covers an rx reset of an active lane from the read of its EIOS to
the idle exit. The reset enters FLUSH with err_lock, except when the lane
has read both words of its EIOS in RUN and reports electrical idle
(sts_idle) from the cycle in which the top sees the reset (sts_lock_lost)
until 4 core cycles after the lane's own flush has completed
(sts_flushed). Such a lane is at rest. Its reset loses no word, because the
lane writes again from the EIEOS of the exit. A reset between the reads of
EIOS words 0 and 1, before the lane reports electrical idle, or still
pending when the lane leaves electrical idle therefore enters FLUSH with
err_lock.

4.4 Read cadence and deskew
---------------------------

core_clk is 17/16 of the nominal rx_clk, so the active lanes are read in 16
of every 17 core cycles, which is exactly the nominal line rate. SKP drop and
add absorb the rest.

Each lane presents dsk_marker, the marker bit of the entry at its read
pointer, from a register. The top drives dsk_read from a register. In a
cycle in which a lane has dsk_read and dsk_marker high, it reads its
marker. A lane that has read its marker is held (dsk_read low) from the next
cycle until every active lane has read its marker. In the cycle after the
last active lane reads its marker, every active lane is read again, so all
lanes read the word after their marker in the same cycle. The marker words
reach the top two cycles after this release. If every active lane read the
same kind of marker (SKP_END, or EIEOS word 1), the deskew completes in
that cycle, and the first deskew in ALIGN then enters RUN. Markers of
different kinds are a deskew error. The words read after the release are
assembled as in RUN from the start, and a flush discards them. A hold
longer than DESKEW_RANGE read slots is a deskew error. The
range covers MAX_SKEW words of skew and one SKP word dropped and one added
on another lane in the same ordered set.

4.5 Assembly and the flit store
-------------------------------

In RUN, each read cycle gives one word from each active lane. Ordered-set
words are removed, and TS1 and TS2 words are passed to training_control.
Flit words are de-striped (2.4) into 256-bit store words, one per read cycle
at x4, one per two at x2 and one per four at x1. Store word w of a flit
holds flit bytes 32w to 32w+31, byte j in bits [8j+7:8j]. A chunk whose
first word is not where a chunk must start is a deskew error, and so is an
ordered set read where a chunk word must stand.

The store holds 64 flits. It is addressed by flit slot (6 bits) and word (3
bits). Bank 0 holds even words and bank 1 odd words, and each bank is two
macros wide. Bank 0 is written on even core cycles and read on odd ones, and
bank 1 the other way round. A word that arrives in its bank's read cycle
waits one cycle in a slot register. A word leaving an elastic buffer's read
register is written into the store within 5 core cycles at x4.

A flit holds its slot from its first word until its last word is
transferred on the flit port. A flit whose first word arrives while all 64
slots are held is discarded whole, err_store_full pulses, and the next flit
stored carries flit_gap. The data link layer can therefore hold flit_ready
low for at most 64 flits without loss, so flit_ready must be high again at
most 509 core cycles after the cycle in which flit_valid last rose. At the
full line rate 64 flits take 544 core cycles (512 reads at 16 of 17
cycles). The first of them raises flit_valid at most 27 cycles after its
first word stands in the lane's read register (7.1 and 7.3, with one
skipped read slot and one cycle of bank phase), and its last word is
transferred at most 8 cycles after flit_ready rises, which leaves
544 - 27 - 8 = 509 cycles.

4.6 Correction and CRC
----------------------

fec_syndrome accumulates both syndromes of the three codewords while a
flit's words arrive, and writes the flit's correction entry, per codeword a
position, a magnitude, a correct flag and an uncorrectable flag, into the
correction table before the flit can be read. On read-out each store word is
registered, corrected, and passed through the two CRC stages, so the CRC
result is known when the last word reaches the output.

4.7 Flit port
-------------

A word is transferred in each cycle with flit_valid and flit_ready high.
While flit_valid is high and flit_ready low, every flit_* output holds. The
signals are listed in the following table.

==============  =========================================================
signal          meaning
==============  =========================================================
flit_data       store word, corrected
flit_first      word 0 of a flit
flit_last       word 7 of a flit
flit_gap        valid with flit_first: flits were lost before this one
flit_crc_err    valid with flit_last: the CRC failed after correction
flit_fec_err    valid with flit_last: a codeword was uncorrectable
==============  =========================================================

Flits are delivered in the order received, every word of every flit,
including those with an error.

4.8 Error flags
---------------

Each err_* output pulses for one core cycle per event. They are listed in
the following table.

==============  ===========================================================
flag            event
==============  ===========================================================
err_overflow    an active lane's buffer overflowed
err_underflow   an active lane was read while empty
err_deskew      a hold beyond DESKEW_RANGE, markers of different kinds,
                misaligned active lanes, or a chunk out of frame
err_lock        an active lane lost block lock or had its rx reset
err_store_full  a flit was discarded at a full store
err_crc         the cycle after the flit_last transfer of a flit with
                flit_crc_err
err_fec         the cycle after the flit_last transfer of a flit with
                flit_fec_err
==============  ===========================================================

4.9 Training control
--------------------

training_control watches the TS1 and TS2 words read in ALIGN and RUN. A set
counts when both of its words are read on every active lane in the same
cycles. The TS1 fields, after descrambling, are listed in the following
table.

=========  =================================================
symbol     field
=========  =================================================
0 to 3     identifier, 1Eh
4          link number, not used
5          lane number, not used
6          bits 1:0 equalization phase, other bits zero
7          bits 3:0 transmitter preset, other bits zero
8 to 15    not used
=========  =================================================

While trn_eq_enable is high, each TS1 set loads each logical lane's preset
into trn_eq_preset[4l+3:4l], and trn_eq_update pulses when any of them
changes. The presets of logical lanes outside the link width hold. Two
consecutive TS1 sets with the same equalization phase, other than the
current one, move trn_eq_phase to it. The phase is taken from logical lane
0, and a TS2 set or a cycle with trn_eq_enable low ends a run of
consecutive TS1 sets. With trn_eq_enable low, phase and presets hold.
trn_ts1_rcvd and trn_ts2_rcvd pulse once per set.

In ALIGN, before the first deskew, the words read in one cycle can belong
to different sets on different lanes. Such a set counts as above, and each
lane's preset is then one that its own lane sent.

trn_rx_idle is high while every active lane has read its EIOS and reports
electrical idle. trn_rx_ready is high in RUN. trn_l0s_exit pulses when the
first deskew after IDLE completes.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The clocks are listed in the following table. All are asynchronous to one
another.

=====================  ==========================  =========  ======  ==============  ============
clock                  source                      period     shift   setup unc.      hold unc.
=====================  ==========================  =========  ======  ==============  ============
rx_clk0 to rx_clk3     PHY CDR, south edge         1000 ps    10 ns   30 ps           8 ps
core_clk               port PLL, south centre      941 ps     10 ns   28.3 ps         8 ps
apb_clk                west edge                   10 ns      10 ns   300 ps          8 ps
=====================  ==========================  =========  ======  ==============  ============

5.2 Resets
----------

Each clock domain has its own active-low reset. Each is asserted
asynchronously and released through a reset synchronizer in its domain.
Registers behind it use synchronous resets, because ASAP7 has no scan flip-flop
with an asynchronous reset. The resets are listed in the following table.

============  =========  ===================================================  ==========
reset         clears     what the other domains see                           min length
============  =========  ===================================================  ==========
rst_rxN_n     lane N     lane N flushes. If lane N is active, the top enters  16 ns
              rx side    FLUSH with err_lock, except when lane N has read
                         both words of its EIOS in RUN and reports
                         electrical idle from the reset until 4 core cycles
                         after its own flush completes (at rest, 4.3)
rst_core_n    core side  every lane flushes, flit port, err_* and trn_*       16 ns
              of lanes   low, APB accesses end with pslverr
              and top
rst_apb_n     APB side   core registers keep their values                     50 ns
============  =========  ===================================================  ==========

No port accepts a transfer while the logic behind it is in reset. PIPE words
are ignored, flit_valid is low, and an APB access ends with pslverr = 1 and
no effect while rst_core_n or its synchronized release is pending. After
rst_apb_n, the APB port answers an access only once its own reset
synchronizer has released, with wait states until then.

5.3 Modes
---------

In func mode every clock runs at its functional period, scan_en and
test_mode are 0. In shift mode every clock runs at 10 ns, scan_en and
test_mode are 1, and each scan chain stays inside one clock domain.

5.4 Clock trees
---------------

The clock tree targets are listed in the following table. Insertion counts
from the clock's pin at its level, and core_clk counts through each
partition's pin to the registers inside it.

=========================  ==========================  =========  =========
clock                      tree                        insertion  skew
=========================  ==========================  =========  =========
rx_clk0 to rx_clk3         one top buffer, lane tree   350 ps     80 ps
core_clk, partition        lane tree from north pin    share      80 ps
core_clk, whole hierarchy  top tree into partitions    595 ps     100 ps
=========================  ==========================  =========  =========

The top's tree is built in one pass from the core_clk pin to the four
partition pins, the four macros and the top's registers, with these rules:

- The correction table's 64 gated rows, their read registers and read cones
  are fenced into one block between the two banks (section 11.4), so each
  row's gated subtree stays within that block and its leaves are short.
- A clock gate with more than 256 registers behind it is an ICGx4 rather
  than the ICGx1 that synthesis maps. The datapath gate drives two trees
  whose roots stand at the centre of their 2,775 sinks, about 90 um from
  the gate; at x1 it put the latest sinks 95 ps later at SS (621.3 ps
  against 526.0 ps after the tree).
- The builder clusters 20 sinks within 40 um under each leaf buffer. A leaf
  whose registers still spread over more than 60 um is cut in two at its
  widest gap, with a copy of its buffer on the same input net, so the leaf
  gains no stage. The flit output's entry registers line the north edge, and
  without the cut their widest leaf spanned 89 um and slewed 67.5 ps at TT.
- The builder balances the free-running core_clk registers (those behind
  no clock gate) to the latest gated sink through a chain of delay
  buffers from the port. The tree stage takes buffers out of that chain,
  the last first, while the latest free-running register is more than
  30 ps after the mean of all core_clk registers at SS, because the port
  registers among them must stand within 47.05 ps of that mean (review
  U10; 3 buffers in run clock_fix_build).
- Every core_clk register then reached more than 70 ps ahead of the
  latest sink gets a delay buffer on its leaf net, which leaves 30 ps of
  the skew limit to routing and keeps the mean near the latest port
  registers. A balance buffer takes at most eight registers; a leaf's
  early registers are cut by x into groups of that size (review U11). In
  run clock_fix_build this buffered 166 and then 35 leaf nets.

Each flit store macro's clock pin is driven by a copy of the leaf buffer
of its nearest register, on the same input net and in the same place, so
the macro keeps that leaf's place in the balance and no leaf carries a
macro pin's 25 fF beside its registers. When a macro pin hung on a
register leaf, two of that leaf's clock pins slewed 70.4 ps at TT (run
top_pull_route_signoff).

On the routed top of release 1.2 after its routed repair (run
rel14_make_signoff), core_clk reaches its sinks across the hierarchy within
393.5 to 486.6 ps at SS (skew 93.0 ps, 7.0 ps inside the limit; insertion
108.4 ps inside) and 231.5 to 298.0 ps at FF (skew 66.5 ps). The worst
clock pin slews 42.2 ps at TT and the port skew is 28.1 ps (the same run's
sign-off).

6 APB Registers
===============

All registers are 32 bits wide, at word addresses (apb_paddr[1:0] ignored).
They live in the core_clk domain, so every access passes a request and
acknowledge handshake, and apb_pready is low for the cycles that it takes.
An access to an unmapped address ends with pslverr = 1 and no effect. A
write to a read-only register has no effect and no error.

The registers are listed in the following table.

========  ==============  ====  ==============================================
address   name            type  fields
========  ==============  ====  ==============================================
000h      ID              RO    4F50_4353h
004h      CTRL            RW    [0] enable, [2:1] width (0 x4, 1 x2, 2 and 3
                                x1), [3] reverse; reset 0. [31:4] read as
                                zero and ignore writes
008h      STATUS          RO    [3:0] locked, [7:4] electrical idle
                                (pipe_rx_elec_idle synchronized to
                                core_clk), [11:8] lane ready, [12] rx ready
                                (RUN), [14:13] equalization phase, [15] rx
                                idle, [22:16] flits held in the store
00Ch      ERROR           W1C   [0] overflow, [1] underflow, [2] deskew,
                                [3] lock, [4] store full, [5] crc, [6] fec
010h      FLIT_COUNT      RO    flits delivered, wrapping
014h      CRC_COUNT       RO    flits delivered with flit_crc_err, wrapping
018h      FEC_CORRECTED   RO    codewords corrected in delivered flits,
                                wrapping
01Ch      FEC_FAILED      RO    codewords found uncorrectable in delivered
                                flits, wrapping
020h      SKP_ADDED       RO    8-bit count per physical lane, lane 0 in [7:0]
024h      SKP_DROPPED     RO    8-bit count per physical lane, lane 0 in [7:0]
028h      EQ_PRESET       RO    [15:0] trn_eq_preset
========  ==============  ====  ==============================================

Lane status bits are by physical lane. An ERROR bit is set by the event of
its err_* flag. A write of 1 clears it, and an event in the same core cycle
as the clear leaves it set. A read returns each register's value in the core
cycle in which the core side performs the access.

7 Pipeline and Latencies
========================

7.1 Elastic buffer to flit store
--------------------------------

A word leaving a lane passes three registers in the top before it is
written into the flit store. The stages at x4 are given in the following
table. Cycle 0 is the cycle in which the word stands in the lane's read
register (eb_valid high), and each later row gives the cycle in which the
word is held by that stage.

=====  ===========================================  =========================
cycle  stage                                        placement
=====  ===========================================  =========================
0      eb_read read register                        lane, north edge
1      top input register, one per lane             band, above its lane
2      deskew and lane crossbar register            band, centre
3      flit assembler register, one copy per bank,  pin channel of each bank
       syndrome update
4      flit store, when cycle 3 was the bank's      macro
       write cycle
5      flit store, after cycle 4 in the slot        macro
       register
=====  ===========================================  =========================

At x2 and x1 the assembler collects two or four
read cycles into one store word, and the 5-cycle bound of 4.5 applies at x4
only.

7.2 Deskew hold and marker paths
--------------------------------

The deskew loop closes across the partition boundary in one core cycle in
each direction. The two paths are listed in the following table.

=======  ===============================  =====================================
path     launched by                      captured by
=======  ===============================  =====================================
marker   lane, dsk_marker register        top, dsk_read register of that lane
hold     top, dsk_read register           lane, read pointer, marker register
                                          and read register
=======  ===============================  =====================================

In a cycle in which a lane reads its marker, the top sees dsk_marker and
its own dsk_read high and registers dsk_read low for the next cycle. In
that next cycle the lane neither advances its read pointer nor loads its
read register. The marker register looks ahead by the same strobe, so it
holds the marker bit of the entry that the read pointer will point to after
the edge. Both paths are budgeted in 9.2.

7.3 Read-out
------------

Each word read from the store passes the stages in the following table.
Cycle 0 is the bank's read cycle in which the macro is accessed.

=====  ==============================================================
cycle  stage
=====  ==============================================================
0      macro access
1      macro output, registered inside the macro
2      output register
3      fec_correct register, corrected word
4      crc_check first stage
5      crc_check second stage, CRC result with the last word
6      output FIFO, earliest cycle at the flit port
=====  ==============================================================

A read that starts out of phase with its bank passes through the reader's
slot register first, which adds one cycle. The macro output goes straight
into the output register, with no logic between them. The reader starts a word only when the output
FIFO has room for it and for every word still in flight behind it, so
flit_ready can fall in any cycle without loss.

7.4 Throughput
--------------

The store is written with one 256-bit word a cycle and read with one 256-bit
word a cycle, because each bank alternates between write and read cycles and
a flit's words alternate between banks. The rates are compared in the
following table.

==================================  ==============  ======================
quantity                            rate            core cycles per flit
==================================  ==============  ======================
line, x4, 4 x 64 bits at 1 GHz      256 Gb/s        8.5
lane read cadence, 16 of 17 cycles  256 Gb/s        8.5
store read-out, 256 bits a cycle    272 Gb/s        8
==================================  ==============  ======================

A flit is 2,048 bits, or 8 store words. The read-out is 1/16 faster than
the line, so a backlog in the store falls by one flit every 136 core cycles
while the line runs at its full rate. The testbench workload fills part of
the store with flit_ready low, then drains it and reports the drain rate as
``FIGURE cycles_per_flit``, which must be at most 8.0. The rate is measured
over 32 flits, from the first-word transfer of the drain's second flit to
that of its 34th, because a drain whose first read starts out of its bank's
phase takes one cycle more (7.3).

7.5 Lane receive path
---------------------

A PIPE word passes the lane's rx_clk stages in the following table before
the core side can see it. Edge 0 is the rx_clk edge at which the first
input stage takes the PIPE word that holds the last bit of an aligned word,
and each row gives the edge at which the stage takes that word.

====  ==========================================  ==========================
edge  stage                                       unit
====  ==========================================  ==========================
0     input stage 1, south edge                   lane_input
1     input stage 2                               lane_input
2     input stage 3                               lane_input
3     aligner window                              block_aligner
4     aligned word register                       block_aligner
5     tagged word register                        os_detector
6     descrambled word, write decision            descrambler, eb_write
7     buffer entry and write Gray pointer         eb_storage, eb_write
====  ==========================================  ==========================

At offset 0 the aligned word reaches the aligned word register one edge
later than the table gives, with the next valid word or in the first cycle
without one (3.2). The write Gray pointer then crosses to the read side
with the lag given in 8.1. Every active lane has the same path, so the
stages add no lane-to-lane skew.

8 Elastic Buffer Sizing
=======================

8.1 Inputs
----------

The thresholds of 3.4 follow from the lane-to-lane skew, the lag of the
pointer synchronizers, the drift between two SKP ordered sets and the read
cadence. These inputs are listed in the following table. One word is one
rx_clk cycle of one lane, 1 ns.

===========================  ==========  ============================================
input                        value       basis
===========================  ==========  ============================================
lane-to-lane skew handled    MAX_SKEW    EB_DEPTH - 20 words, 8 at the built depth
                                         (8.5)
pointer lag, each way        3 words     Gray register and two synchronizer stages
reference offset             600 ppm     +-300 ppm at each end of the link
spread spectrum              5,000 ppm   down-spread at either end
largest rate difference      5,600 ppm   offset and spread spectrum together
drift between SKP sets       1 word      one add or drop per set (8.2)
read cadence                 1 word      16 reads in 17 core cycles
pointer sampling             1 word      lag of 2 or 3 cycles, by clock phase
start of reading             4 words     4 core cycles after sts_ready (4.3)
===========================  ==========  ============================================

8.2 SKP interval
----------------

A lane adds or drops at most one SKP word in each SKP ordered set, so the
drift between two sets must stay within one word. At 5,600 ppm that holds
for SKP ordered sets that start at most 178 words apart on each lane
(1 / 0.0056 = 178.6). At x4 this is 21 flits and one SKP ordered set
(171 words), at x2 10 flits and at x1 5 flits. Longer intervals drift past
the margins below.

SKP ordered sets must also start at least 32 words apart. After a flush
each lane starts writing at its next ordered set (3.4), and a lane can
start one SKP ordered set later than the others. Every lane then reads its
first marker in the same slot, so the deskew completes with the lanes one
interval apart, and only an overflow in WAIT of a lane that started earlier
shows the fault. That lane holds the interval, less MAX_SKEW and one
dropped SKP word, more than the late lane, which reports ready at EB_START.
It therefore overflows for intervals of at least
EB_DEPTH + 1 - EB_START + MAX_SKEW + 1 = 32 words. With whole chunks
between the sets the shortest such interval is 35 words at every width
(4 flits at x4, 2 at x2 and 1 at x1).

8.3 Which lane decides
----------------------

After a deskew every active lane is read in the same cycles, so each early
lane holds its skew in words more than the latest lane. A SKP word dropped
on an early lane alone makes that lane read its marker one slot early, and
the hold gives the slot back, so its fill does not change. A SKP word added
on any lane holds every other lane for one slot, which raises every fill by
one. Only the latest lane, with the least fill, therefore moves the fills
of the link, and the early lanes follow it at a fixed offset. Early lanes
reach EB_HIGH first and drop SKP words to no effect, which shows in
SKP_DROPPED and is expected.

8.4 Thresholds
--------------

The arithmetic is shown in the following table. F is the true fill of the
latest lane.

==============  ==========================================================  =============
name            arithmetic                                                  value
==============  ==========================================================  =============
EB_LOW          1 readable word + 1 drift + 1 cadence + 1 sampling          4
EB_START        EB_LOW + 1 drift + 1 cadence                                6
view gap        2 x 3 lag + 1 sampling                                      7
EB_HIGH, least  EB_LOW + view gap + 1 drift + 1 cadence                     13
link-up fill    EB_START + 2 x 3 lag + 1 sampling + 1 sts_ready register +  19
                4 start of reading + 1 drift
MAX_SKEW        EB_DEPTH - link-up fill - 1 written                         EB_DEPTH - 20
EB_HIGH         EB_DEPTH - 1 written - MAX_SKEW - 1 drift - 1 cadence - 1   16
                sampling
DESKEW_RANGE    MAX_SKEW + 1 drop + 1 add, for the built depth              10
==============  ==========================================================  =============

A latest lane whose read-side fill is exactly EB_LOW at a SKP ordered set is
given no add. Until the next set it can lose one word to drift, one to the
read cadence and one to pointer sampling, which leaves one readable word, so
it never underflows before the add.

Each side sees the other's pointer 3 words late, so at any moment the
write-side fill can exceed the read-side fill by up to the view gap of 7
words. The read side adds a word only below EB_LOW, when the write-side fill
is at most EB_LOW - 1 + 7 = 10, so with EB_HIGH at 13 or more no SKP
ordered set has a word both added and dropped. The margin of one drift and
one cadence word keeps a lane between the thresholds from reaching the other
threshold in the next set. A window narrower than this adds and drops in
turn, and the drift is never taken up.

The write side sees the read pointer late, so its fill is never below the
true fill, and a drop on the latest lane happens no later than F = EB_HIGH.
Until the next set F can then gain one word each of drift, cadence and
sampling, and an early lane holds MAX_SKEW more, which gives
EB_HIGH + MAX_SKEW + 3 = EB_DEPTH - 1 entries, with the last entry taken by
the word being written.

At link-up, sts_ready rises one cycle after the read-side fill reaches
EB_START, and reading starts at most 4 core cycles later. Until the reads
reach the write side 3 words later, and until the first SKP ordered set,
the write-side fill of the latest lane rises to the link-up fill of 19
words, and that of an early lane to 19 + MAX_SKEW. The word being written
needs one more entry, which sets MAX_SKEW to EB_DEPTH - 20. From then on
every SKP ordered set drops a word on the latest lane while its write-side
fill is at or above EB_HIGH, so the fill never rises above its link-up
value.

8.5 Depth range
---------------

EB_DEPTH can be set from 20 to 28, and any other depth stops elaboration
with an error. EB_LOW, EB_START and EB_HIGH are the same at every depth, so
the latest lane has the same window of 12 words at each. The depth sets only
the skew that is handled, one word for each entry above 20, as given in the
following table.

==========  ===========================
EB_DEPTH    MAX_SKEW, words
==========  ===========================
20          0
21 to 27    EB_DEPTH - 20
28          8, the built depth
==========  ===========================

Below 20 entries the latest lane alone overflows at link-up. DESKEW_RANGE is
set by the top for 8 words. A link whose skew exceeds the MAX_SKEW of its
depth overflows an early lane at link-up, and the flush repeats with
err_overflow (4.3).

9 Partition Port Budgets
========================

9.1 Budgets
-----------

The partition's port budgets are taken from the top's budgets less the
top's own buffer and wire, and from the split of the one-cycle paths in
9.2. They count from the mean clock arrival at the partition's registers
and are used by its constraints. The budgets are listed in the following
table.

============================  =========  =====  ==========================================
port                          direction  ps     derivation
============================  =========  =====  ==========================================
pipe_rx_data, pipe_rx_valid   input      480    450 at the top, plus 30 for the top's port
                                                buffer and the strip wire
dsk_read, dsk_flush, cfg_*    input      350    one-cycle split
eb_*, sts_*                   output     350    one-cycle split
dsk_marker                    output     550    one-cycle split
============================  =========  =====  ==========================================

The 480 ps leaves 1000 - 30 - 480 = 490 ps from the partition's PIPE pins to
its first input stage at the south edge.

9.2 One-cycle paths between the levels
--------------------------------------

A core_clk path between the top and a partition is timed at each level
against the other's share. Both shares come out of one cycle less the
allowances that neither level sees alone, which are listed in the following
table.

==========================================  ========
item                                        ps
==========================================  ========
core_clk period                             941.0
setup uncertainty                           -28.3
core_clk skew between top and partitions    -100.0
OCV on the boundary path, about 5%          -45.0
left for logic and wire of both levels      767.7
==========================================  ========

A partition's share is the period less the setup uncertainty and its port
budget (941 - 28.3 - 350 = 562.7 ps for a 350 ps budget). The top's share
is the port budget less the skew and OCV allowances. The split of each
path is given in the following table.

==========  ===================================  =========  =====  =====
port        path                                 partition  top    spare
==========  ===================================  =========  =====  =====
dsk_read    top register to the read pointer     562.7      195.0  10.0
            and marker register
dsk_marker  marker register to the top's         362.7      405.0  0
            dsk_read register
eb_*        read register to the top input       562.7      205.0  0
            register
==========  ===================================  =========  =====  =====

The top's 195 ps for dsk_read covers the register, its driver and the wire
from the deskew controller at the centre of the band to lane 0 or lane 3,
the farthest lanes. In dsk_marker the partition's path is short, because the
marker register sits at the north edge, and the top's 405 ps carries the
wire to the centre and the hold decision. In eb_* the top input register
sits in the band just above the lane, so its 205 ps is mostly setup time.
dsk_flush, cfg_* and sts_* use the same budgets as dsk_read and eb_*, with
room to spare.

10 PIPE Input Timing at the Pin
===============================

The PHY changes pipe_rx_data and pipe_rx_valid between 0 and 450 ps after
its rx_clk edge at the pin. The port budgets of 9.1 count from the clock at
the registers, which arrives after the clock insertion of about 350 ps. In
that frame the earliest change is placed 350 ps later than it happens, and
the hold check at the input registers passes on any data path.

At the pin the hold condition is that the next word reaches an input
register no earlier than its clock edge plus the hold time. If a register's
clock insertion exceeds the delay of its data path, some bits of a word are
captured from the next word while others are not, and the word is torn.
With 350 ps of insertion and data that can change right after the pin edge,
a short data path fails.

The design follows this rule: at the fast corner, every register of the
first PIPE input stage has a data-path delay from its pin of at least its
own clock insertion plus its hold time and the 8 ps hold uncertainty. Where
that cannot be met, the first stage captures on the falling edge of
rx_clk, which places the sampling point inside the valid window for
insertions below about 500 ps. The rule is checked by a pin-referenced
timing report of its own on the routed partition, which times the final
stage's extraction with the SS and FF libraries and fails on a negative
setup or hold slack at either corner.

11 Floorplan and Area
=====================

11.1 Outline
------------

The die holds a row of four partitions along the south edge, with the top's
logic in a band above them and the four macros along the north edge. All
figures in this section are estimates from an assumed mean of 0.16 um2 a
cell, with scan flip-flops at 0.36 um2, and are replaced at the first
synthesis. The sizes are derived in the following table.

=====================================  ===============  ==================================
item                                   estimate         basis
=====================================  ===============  ==================================
partition cells                        19,000           planned count
partition cell area                    3,040 um2        19,000 x 0.16 um2
partition core, 58% utilization        5,200 um2        3,040 / 0.58
partition outline                      52 x 104 um      twice as tall as wide
top cells                              16,000           planned count
top cell area                          2,560 um2        16,000 x 0.16 um2
channels between partitions            10 um            at most 12 um allowed
south strip, PIPE port buffers         3 um
band, input registers and deskew       6 um
top region                             90 um            84 um macro, 3 um halo, 3 um edge
die width                              244 um           4 x 52 + 3 x 10 + 2 x 3
die height                             203 um           3 + 104 + 6 + 90
die area                               49,500 um2
outline                                1.2 : 1          244 / 203
=====================================  ===============  ==================================

The partition outline is set on the site and row grid at the first
synthesis. At exactly 52 x 104 um the partition would be at 56%.

11.2 Top utilization and outline
--------------------------------

The top's placeable area is what remains of the die after the partitions,
the channels and the macros with their halos, as shown in the following
table.

=====================================  ==============
item                                   estimate, um2
=====================================  ==============
die                                    49,500
partitions, 4 x 52 x 104               -21,600
channels, 3 x 10 x 104                 -3,100
macros with halo, 4 x 22.7 x 90        -8,200
placeable by the top                   16,600
top cell area                          2,560
top utilization                        15%
=====================================  ==============

Two of the specification's targets are missed with this outline, and they
cannot both be met with upright macros. The top utilization is near 15%
against 52%, and the outline is about 1.2 : 1 against 2 : 1. Upright macros
84 um tall over a partition row about 240 um wide set the die height, and a
shorter top region would need the macros turned by 90 degrees. The LEF
allows that, but a FinFET SRAM's gates must run the same way as those of the
standard cells, so a turned macro cannot be manufactured. The partitions
keep their shape and 58%, the top region is kept to the macro height, and
both misses are listed with their measured figures.

11.3 Cell counts and EB_DEPTH
-----------------------------

Synthesis replaced the estimates above. A partition at EB_DEPTH 24 came to
about 11,600 cells and the top to far more than planned, so no accepted
depth brings the total to the planned 92,000 (runs/synthesis_eb_depth.rst).
EB_DEPTH is 28, the largest accepted value, which gives the total nearest
it. No logic was added or removed to reach a size. The counts of the
layout of release 1.2 (sign-off's figures in run rel14_make_signoff)
are listed in the following table.

=====================================  ==========  ========================================
item                                   cells       stage
=====================================  ==========  ========================================
partition                              13,372      synthesis
partition                              13,997      routed, with scan, tree, repair and 211
                                                   spares
top, its own cells                     38,118      synthesis
top, its own cells                     41,759      routed, with tree, repair and 378 spares
total, four partitions and the top     97,747      routed
=====================================  ==========  ========================================

The top is larger than planned mainly because of the 64-entry correction
table (3,456 flip-flops), the two-stage 256-bit CRC and the read-out FIFO.
Its synthesized count is over the 32,000 of the sign-off limits, and within
the 1.5 times that the size check allows.

11.4 Final floorplan
--------------------

The layout that is built replaces the estimates of 11.1 and 11.2 with the
measured blocks. Each figure below comes from the floorplan script and the
floorplan check on the scan-stage databases of release 1.2's layout
(run rel14_make_signoff), except the correction table's member
utilizations, which come from run top_fence.

=====================================  ==================  ====================================
item                                   value               basis
=====================================  ==================  ====================================
partition outline                      44.50 x 86.94 um    3,868.5 um2 against the 3,900 um2
                                                           goal, 58.7% at the scan stage
                                                           with spares
partitions                             4, south edge       pins of the core side to the north;
                                                           a copy is mirrored only when that
                                                           brings those pins 1 um nearer the
                                                           die centre
channels between partitions            6.58 to 6.62 um     no rows; 34, 21 and 13 vertical
                                                           nets crossed them on the 10 um
                                                           layout, against about 180 M3 tracks
south strip and edges                  3.0 um
band above the partitions              6.0 um              input registers and deskew
macros                                 4, two banks        each bank's pin channel (14 um)
                                                           stands over a partition channel,
                                                           3 um halo
correction table fence                 48.7 x 62.6 um      between the banks, from the top of
                                                           the band; its members at 58% at the
                                                           floorplan, 66% at placement and 69%
                                                           after the tree
die                                    203.58 x 186.30 um  37,927.0 um2 against the 38,000 um2
                                                           goal
top utilization                        53.2%               scan stage with spares, against
                                                           52%
outline                                1.09 : 1            against 2 : 1, listed miss (11.2)
=====================================  ==================  ====================================

The channels are as narrow as the die-area goal needs, and the vertical
nets that cross them use under a fifth of their M3 tracks. The fence keeps
each row of the correction table, its clock gate and its read cone within
one block, which is what bounds the row trees' leaves (5.4). The halo boxes
of the two mirrored (MY) macros land mirrored, 1 um on their outer side,
which the floorplan check lists.

11.5 Spare cells
----------------

Spare cells let a functional change after tape-out be made in the metal
layers alone. Both levels carry clusters of them on a grid over their logic
regions, and every cluster holds the mix in the following table. A share
below 1 is spread evenly, so 0.5 puts the cell in every other cluster.

===========  ===============  =========  =========  ==============================================
kind         cell             partition  top        serves as
===========  ===============  =========  =========  ==============================================
inv          INVx2, RVT       2          2          inverter, and the select inverter of a mux
nand2        NAND2x1, RVT     2          2          gate, or synchronous reset in front of a flop
nor2         NOR2x1, RVT      2          2          gate, or synchronous set in front of a flop
mux          AO22x1, RVT      1          1          2:1 mux with an inv on its select (ASAP7 has
                                                    no mux cell)
icg          ICGx1, LVT       0.5        0.5        clock gate, as in the clock_gate wrapper
flop         SDFHx1, LVT      2          1.5        register without reset or with a synchronous
                                                    one, on a scan chain
async_flop   DFFASRHQNx1,     0.25       0.125      register with an asynchronous set or reset,
             LVT                                    as in the reset synchronizers
tielo        TIELOx1, LVT     1          1          holds the cluster's unused inputs low
tiehi        TIEHIx1, LVT     1          1          holds set and reset inactive
===========  ===============  =========  =========  ==============================================

The grid has one cluster for each pitch in x and y of each region, at the
centre of its share of the region, and the cluster is laid along one row at
the free sites nearest that point. Its place is then fixed (FIRM), so the
later stages legalize the design's cells around it and never move it. The
regions and the resulting populations are given in the following table.

=========  ================================================  =====  ========  =====  ========
level      regions                                           pitch  clusters  cells  area
=========  ================================================  =====  ========  =====  ========
partition  core, 42.2 x 84.8 um                              14 um  18        211    29.3 um2
top        band above the partitions (1 x 10), the strips    20 um  34        378    47.9 um2
           west and east of the macros (1 x 4 each), the
           two pin channels (1 x 4 each) and the strip
           between the banks (2 x 4, of which 6 in the
           correction table's fence)
=========  ================================================  =====  ========  =====  ========

The strip under the partitions holds only the PIPE port buffers and has no
spares. Clusters inside the correction table's fence join its group, so the
fence stays exclusive. The spares count in the utilization and leave the
die areas as they are: on the repaired RTL's layout the partition is at
58.7% at the scan stage with its spares and the top at 53.2% (run
rel14_make_signoff), both against 58% and 52% with a band of 1.5%; on the
frozen RTL they were 57.4% and 52.7% without spares (runs lane_spares and
top_spares_place).

Each instance is named spare_KIND_N (spare_nand2_12, say), with N counted
over the level for each kind, so that ``get_cells spare_*`` or a pattern by
kind finds them. The tie nets of cluster N are spare_low_N and
spare_high_N. Every input is tied to the cluster's TIELO, except the
asynchronous set and reset (TIEHI), the SE pins of the scan flops and the
clock pins of all spare flops. Outputs are left open, and a TIEHI without
loads too.

The spare flops take the clock net and the scan enable net of the design's
nearest scan flop, so they are clocked leaves of that domain's tree. At
the top only clock nets with at least 300 scan flops count: the
free-running core_clk net and the datapath gate's. Top spare flops on
the narrow gates of a flit store row, an assembler quarter or a flit
output entry were left undecided by sign-off's equivalence check (12 of
them in run spares_make_signoff) and were proved once moved onto a
datapath leaf (run eq_spare_clock). A
flop whose clock pin is tied is an unclocked register: the placement
stage's constraint check stops on it (40 unclocked register pins in a
partition with tied clocks), and sign-off's constrained check requires a
clean check_setup too. On the tree, a spare flop also goes into service
without a change to the tree and with the skew of its neighbours. In the
partition the spares raise the sign-off power from 5.69 to 5.74 mW, of
which clock power from 1.697 to 1.710 mW (runs release_lane and
lane_spares_signoff). The spare clock gates have their clock input tied
low, because a new gate is cut into the clock net that it gates.

The SDFH spares are stitched into their domain's chains by the scan stage,
like every other scan flop. They are tested by the shift test, the rule
that every scan flop sits on a chain with its SE on scan_en holds without
exception, and a spare taken into service is already on its chain. The
asynchronous spares have no scan twin and stay off the chains, like the
reset synchronizers, and the floorplan check exempts them by name.

12 Power and IR Drop
====================

12.1 IR drop
------------

The static drop allowed is 3% of the supply on each rail. A cell in a
partition sees the top's drop at the partition's supply pins plus the
partition's own, so the limit is shared between the levels as given in the
following table.

=========  ======  ==============
level      share   at 0.70 V
=========  ======  ==============
partition  0.75%   5.3 mV
top        2.25%   15.8 mV
total      3%      21 mV
=========  ======  ==============

Each macro is counted at 6 mW, so a facing macro pair draws 12 mW, about
17 mA at 0.70 V. The top's larger share goes to the macro pairs, where the
current density is highest.

On the routed and repaired top of the final floorplan (11.4) the sign-off
command's static analysis gives a worst drop of 1.09% on VDD and 1.36% on
VSS (run rel14_make_signoff), which leaves 0.89 points of the top's 2.25%
share; the partition's own worst drop is 0.39% of its 0.75% (its sign-off
in the same run).

12.2 Power grid
---------------

The grid layers are listed in the following table.

=========  ======  ===================================================
level      layer   use
=========  ======  ===================================================
partition  M1, M2  standard-cell rails
partition  M5, M6  straps, supply pins on M6
top        M5      macro grid, straps over the macros' M4 stripes
top        M7      straps over the whole die
top        M8, M9  mesh
top        M9      bumps
=========  ======  ===================================================

The top is fed at bump sites on M9, modeled as 16 um pads on a 50 um pitch
for each rail. One bump of each rail stands over each macro pair.

12.3 Idle power
---------------

With every lane in electrical idle and every clock still running, the
standard-cell power must be at most 15% of its value at full load. The
limit is met by the root clock gates of each lane (3.6) and by the top's
root gate on its datapath. In each lane only the three PIPE input stages
(195 flip-flops), the idle synchronizer and the gate control stay on the
free rx_clk. At the top, the APB block and the logic outside the datapath
gate stay on free clocks.
Both figures are standard-cell power of the final netlist with extracted
parasitics, one from a run with every lane idle and the other from the
workload run, and macro power is left out.

13 Scan and Test
================

13.1 Modes
----------

The design has two modes, func and shift (5.3). In shift mode, scan_en and
test_mode are 1, the reset synchronizers pass their reset ports straight to
their domains, and every clock gate is held open by scan_en.

13.2 Chains
-----------

There are 21 chains, and each stays inside one clock domain, so no lockup
latch is needed. They are listed in the following table, and their pins in
the interface (section 1).

===========  ==========  ======  =======================
level        domain      chains  scan pins
===========  ==========  ======  =======================
top          core_clk    8       west edge
top          apb_clk     1       west edge
each lane    rx_clk      2       south edge, beside it
each lane    core_clk    1       south edge, beside it
total                    21
===========  ==========  ======  =======================

The scan flip-flops are SDFH cells, which have only a QN output, so every
stage inverts. A chain of L flip-flops returns scan_in after L shift cycles,
inverted when L is odd. No chain ends on the first stage of a synchronizer,
so that the stage's output stays a short net to the second stage. The reset
synchronizer flip-flops have an asynchronous reset, for which ASAP7 has no
scan flip-flop, and they are left out of the chains. The spare scan
flip-flops are on the chains of their clock (11.5).
