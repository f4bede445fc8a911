==========================================
tormentil-sic: specification and plan
==========================================

tormentil-sic is the four-carrier frequency-domain interference canceller of the
backhaul hub baseband chip, in IHP SG13G2 at 125 MHz. The top level ``tormentil``
holds four hardened copies of the receive-link partition ``rxlink``
(``u_link0`` to ``u_link3``, west to east). The top transforms the four
transmit references and broadcasts their spectra. Each link cancels the leakage
of all four references from its own receive stream by overlap-save filtering
with a per-bin 4 x 4 complex weight row, adapted by normalized LMS.

This document is the specification. The RTL, the reference model in
``tb/model`` and the testbench are written against it, and the reference model
is bit-exact with the RTL.

Signal processing
=================

Blocks
------

Every stream carries 16-bit signed I in ``tdata[15:0]`` and Q in
``tdata[31:16]``. A block is 128 new samples on each of the eight input
streams (four references, four receive streams). The first 128 samples after
reset form block 0 on every stream. Block b of link i produces 128 cancelled
samples on ``out<i>``. Transforms are 256 points long; the input to a reference
transform is the previous block's 128 samples followed by the new 128. Before
block 0 the previous samples are zero.

The reference of block b whose weights are constrained is jb = b mod 4. The top
transforms and broadcasts the references in the order jb, jb+1, jb+2, jb+3
(mod 4).

Number formats
--------------

All arithmetic is on two's complement integers. The following operators are
used below.

=================  ==============================================================
operator           meaning
=================  ==============================================================
``floor(v/2^s)``   arithmetic shift right by s (rounds toward minus infinity)
``rnd(v,s)``       ``floor((v + 2^(s-1)) / 2^s)`` for s > 0, v for s = 0
``sat16(v)``       v clipped to [-32768, 32767]
``sat32(v)``       v clipped to [-2^31, 2^31 - 1]
``conj(a)``        (a.re, -a.im)
=================  ==============================================================

Complex values are formed and rounded component by component. A complex
product ``a*b`` is ``(a.re*b.re - a.im*b.im, a.re*b.im + a.im*b.re)`` computed
exactly before any rounding.

=============  ====================================  =================================
quantity       width and scale                       where it is held
=============  ====================================  =================================
samples        16-bit I and Q                        streams, banked stores
spectra X, E   16-bit I and Q, DFT / 256             S SRAMs, link store
weights W      32-bit I and Q, 2^28 is 1.0           weight SRAMs (I low, Q high word)
bin power P    32-bit unsigned                       top store, power region
=============  ====================================  =================================

The transform
-------------

The transform engine ``xform`` computes a 256-point radix-4 decimation in
frequency transform in four stages, in place, on 32-bit words that each hold a
complex sample (I in bits 15:0, Q in bits 31:16). The engine runs in one of two
directions (forward or inverse) and one of two scalings (``scaled``: shift of 2
at each stage, ``unscaled``: no shift). LANES (1 to 3) sets the multiplier
lanes of each transform engine. The block time is about 3,160 cycles at one
lane and 2,870 at three.

Stage s (0 to 3) has quarter length Q = 4^(3-s) (64, 16, 4, 1). It runs 64
butterflies. Butterfly (g, n), with group g from 0 to 4^s - 1 and n from 0 to
Q - 1, reads the four words at p_i = g*4*Q + n + i*Q (i = 0 to 3) as a0 to a3 and
forms, exactly::

    b0 = (a0 + a2) + (a1 + a3)
    b2 = (a0 + a2) - (a1 + a3)
    b1 = (a0 - a2) - j*(a1 - a3)      forward;  (a0 - a2) + j*(a1 - a3) inverse
    b3 = (a0 - a2) + j*(a1 - a3)      forward;  (a0 - a2) - j*(a1 - a3) inverse

with ``j*(u + j*v) = -v + j*u``. Each bi is then scaled, ``ci = sat16(rnd(bi, 2))``
when scaled and ``ci = sat16(bi)`` when unscaled, and multiplied by its
twiddle factor::

    zi = sat16(rnd(ci * w(ei), 14)),   ei = (i * n * 4^s) mod 256

The twiddle table holds, for e = 0 to 255, ``C[e] = round(16384 * cos(2*pi*e/256))``
and ``S[e] = round(16384 * sin(2*pi*e/256))``, rounded half away from zero.
The forward twiddle is ``w(e) = (C[e], -S[e])`` and the inverse one
``(C[e], S[e])``. For e = 0 the factor is exactly (16384, 0), so zi = ci and the
multiplier may be bypassed. zi is written back to p_i. Stage 3 has Q = 1 and
uses no twiddle.

After stage 3 the word at position p holds output bin (or tap) ``rev4(p)``,
where rev4 reverses the four base-4 digits of p. The forward scaled transform
is the DFT divided by 256. The inverse unscaled transform is the inverse DFT
without the 1/256 factor, so that an inverse unscaled transform undoes a
forward scaled one.

A stage 3 butterfly q (0 to 63) reads positions 4q to 4q+3 and produces bins
kq, kq+64, kq+128 and kq+192, with kq = rev3(q), the three base-4 digits of q
reversed.

The reference model implements exactly these formulas, in the same order of
stages and butterflies.

Top: reference spectra and power
--------------------------------

For each reference j of block b::

    X_j = FFT_scaled([x_j,b-1 , x_j,b])          forward, scaled

The top then forms the bin power for every bin k (0 to 255)::

    S(k) = floor( sum over j of (X_j(k).re^2 + X_j(k).im^2) / 4 )      (32-bit unsigned)
    P(k) = max( S(k), P(k) + floor((S(k) - P(k)) / 2^a) )              a from ALPHA

and the reciprocal of the regularized power as a mantissa m and exponent n::

    D  = P(k) + delta                        (33-bit, delta from DELTA, at least 1)
    n  = floor(log2(D))                      (0 to 32)
    Dt = floor(D / 2^(n-15)) if n >= 15, else D * 2^(15-n)     (2^15 <= Dt < 2^16)
    m  = floor(2^30 / Dt)                    (2^14 < m <= 2^15)

so that 1/D is close to m * 2^-(15+n). The normalized spectrum is::

    Xn_j(k) = sat16(rnd(X_j(k) * m, 15))     (each component times the unsigned m)

and it is broadcast with n.

Link: filter, error, update
---------------------------

Each link holds W_j(k) for j = 0 to 3 and k = 0 to 255. The weights used by the
filter are their upper halves, ``w16 = floor(W / 2^16)`` (per component). For
block b, with X_j the raw spectra and d the 128 receive samples:

1. Filter, with the references in broadcast order jb, jb+1, jb+2, jb+3::

       Y(k) = sat16(rnd(X_jb(k) * w16_jb(k), 12))                     first reference
       Y(k) = sat16(Y(k) + rnd(X_j(k) * w16_j(k), 12))                the others, in order

2. Error::

       y = IFFT_unscaled(Y)                         inverse, unscaled
       e(t) = sat16(d(t) - y(128 + t))              t = 0 to 127, sent on out

3. Error spectrum::

       E = FFT_scaled(v),  v(t) = 0 for t < 128, v(128 + t) = e(t)

4. Update, when adaptation is enabled, for every j and k::

       G      = conj(Xn_j(k)) * E(k)                                  (33-bit parts)
       u      = n(k) + mu + 4
       dW     = sat32( floor( (G * 2^32 + 2^(u-1)) / 2^u ) )
       W_j(k) = sat32(W_j(k) + dW)

   mu is the step shift from the MU register. dW equals G * 2^(28-n-mu), rounded.

5. Constraint of reference jb, when adaptation is enabled, after step 4::

       v16    = floor(W_jb / 2^16)                                    (per bin)
       h      = IFFT_scaled(v16)                                      inverse, scaled
       c(t)   = h(128 + t)                                            t = 0 to 127
       C      = FFT_unscaled(v),  v(t) = 0 for t < 128, v(128 + t) = c(t)
       W_jb(k) = sat32(W_jb(k) - C(k) * 2^16)

   This removes the taps 128 to 255 of reference jb's filter, the ones that
   wrap around in overlap-save, from the weights themselves. Each reference is
   returned to 128 causal taps once in every four blocks, whatever the
   unconstrained updates of the other three blocks added. Block b+1 filters
   with the weights after step 5 of block b.

The adaptation enable, mu, alpha and delta are sampled at the start of each
block and hold for the whole block (steps 1 to 5 and the power update).

After reset the weights, the bin power and the reference history are zero.

Memories
========

SRAM instances
--------------

=============================  =========  ========================================  ===========
instance                       macro      contents                                  level
=============================  =========  ========================================  ===========
``u_smem0``, ``u_smem1``       1P 512x64  block samples, then spectra (ping-pong)   top
``u_tmem0`` to ``u_tmem3``     2P 256x32  top store, banks 0 to 3                   top
``u_wmem0``, ``u_wmem1``       1P 512x64  weights                                   rxlink
``u_tmem0`` to ``u_tmem3``     2P 256x32  link store, banks 0 to 3                  rxlink
=============================  =========  ========================================  ===========

The 1P macro is RM_IHPSG13_1P_512x64_c2_bm_bist and the 2P macro
RM_IHPSG13_2P_256x32_c2_bm_bist. Every SRAM sits behind its wrapper
(``sram_sp512x64``, ``sram_tp256x32``), which also captures the read data in a
flop with no logic in front of it. A read issued in cycle t is available from
the wrapper in cycle t+2. On the 2P SRAMs, port A only reads and port B only
writes in functional mode. A_DLY and B_DLY are tied to 1.

S SRAMs
-------

Block b uses ``u_smem`` (b mod 2). While block b arrives, sample t (0 to 127)
of reference j is written into word ``{j, 0, t[5:0]}``, into bits 31:0 for
t < 64 and bits 63:32 otherwise, with the bit mask. The transform of reference
j then replaces words ``{j, a}`` (a = 0 to 127) with its spectrum: word a holds
bin ``k0 = {a[6], 0, a[5:0]}`` in bits 31:0 and bin ``k1 = k0 + 64`` in bits
63:32. Both broadcast passes read these words.

Banked stores
-------------

Each level's four 2P SRAMs form one store of four banks. A word of region r at
index i (0 to 255) lies in bank ``(i[1:0] + i[3:2] + i[5:4] + i[7:6]) mod 4`` at
bank address ``{r[1:0], i[7:2]}``. The four words of every butterfly, and the
two bins of every beat, then lie in four (or two) different banks. A half h of
a region is its indices ``{h, t[6:0]}``.

======  ====================  =================================================
level   region                contents
======  ====================  =================================================
top     0 work                transform work, position p
top     1 power               P(k) at index k
top     2, 3 history          reference j at region 2 + j[1], index {j[0], t}
rxlink  0 work                transform work; after the constraint, C(k) at rev4(k)
rxlink  1 receive             half b mod 2 holds d(t) of block b, later c(t)
rxlink  2 sum and error       Y(k) during the filter, E(k) after the error transform
rxlink  3 output              half b mod 2 holds e(t) of block b
======  ====================  =================================================

Weight SRAMs
------------

``u_wmem0`` holds W_j(k) for k[6] = 0 and ``u_wmem1`` for k[6] = 1, both at
address ``{j, k[7], k[5:0]}``, with the real part in bits 31:0 and the
imaginary part in bits 63:32. A beat (j, a) therefore reads and writes address
``{j, a}`` in both SRAMs.

Store access
------------

Three kinds of client share a store.

- The transform engine issues a butterfly at a cycle t and writes its results
  at t + ``XF_LAT`` (and t + ``XF_LAT`` + 1 where a butterfly writes in two
  cycles). Its reads take cycle t (and t + 1 where a mode reads twice).
- One fixed-timing client (the weight unit in a link, the broadcast unit in the
  top) accesses the store at times set by the broadcast. It announces each
  use of port A or of port B ``XF_RESV`` = 16 cycles ahead, on any bank. The
  engine issues a butterfly only where none of the port cycles that the
  butterfly will use is announced.
- Stream clients (receive writes, output reads, the power unit, the clear
  after reset) take a bank port in a cycle where neither of the others uses it,
  and wait otherwise.

``XF_LAT`` and ``XF_RESV`` are constants of the package ``xform_pkg``. An
assertion in each store checks that no bank port is driven by two clients in
one cycle.

Transform jobs
--------------

=====  ======  =====================  ===========================================  ==============================================
level  job     direction, scaling     stage 0 input                                stage 3 output
=====  ======  =====================  ===========================================  ==============================================
top    FFT j   forward, scaled        history j (positions 0 to 127) and S words   S words ``{j, a}``, two words a butterfly,
                                      ``{j, 0, n}``; writes the new samples to      which the raw pass reads later
                                      history j
link   J1      inverse, unscaled      region 2 (Y) at p                            e(t) = sat16(d(t) - y(128+t)) into output half
                                                                                   b mod 2; d from receive half b mod 2
link   J2      forward, scaled        zeros, then output half b mod 2              E(k) into region 2 at k
link   J3      inverse, scaled        region 0 (v16 of reference jb) at p          c(t) = h(128+t) into receive half b mod 2
link   J4      forward, unscaled      zeros, then receive half b mod 2             C(k) in place in region 0 (position rev4(k))
=====  ======  =====================  ===========================================  ==============================================

A job reads and writes every other stage in region 0. Stage 0 of a zero-padded
input reads only the upper half: a0 = a1 = 0, a2 = half word n and a3 = half
word n + 64.

Partition interface
===================

Ports
-----

Every partition input except the clock, the reset and the scan ports is
registered at the partition edge, and so is every output except
``scan_out``. The top registers each signal that it sends to a link in a flop
placed above that link.

==================  =====  =========  ====================================================
port                dir    width      meaning
==================  =====  =========  ====================================================
clk                 in     1          core clock
rst_n               in     1          core reset, active low
bc_start            in     1          a block starts; bc_ref gives jb
bc_valid            in     1          a beat is on bc_data
bc_norm             in     1          0 raw pass, 1 normalized pass
bc_ref              in     2          reference j of the beat (jb with bc_start)
bc_addr             in     7          word a of the beat
bc_data             in     64         bin k0 in 31:0, bin k1 in 63:32
bc_exp0, bc_exp1    in     6          exponent n of bins k0 and k1 (normalized pass)
cfg_adapt           in     1          adaptation enable, sampled at bc_start
cfg_mu              in     5          step shift mu, sampled at bc_start
sts_ready           out    1          clear after reset done, not holding for BIST
sts_rx_full         out    1          the receive half of the next block is full
sts_out_room        out    1          an output half is free for the next block
sts_e_ready         out    1          E(k) of the current block is ready
sts_idle            out    1          no work of any block is left
sts_w_ready         out    1          no correction of weights is pending
mbist_hold          in     1          stop streams for memory BIST
mbist_run           in     1          run March C- on the six SRAMs
mbist_done          out    1          the test has finished
mbist_fail          out    6          u_wmem0, u_wmem1, u_tmem0 to u_tmem3 failed
test_mode           in     1          scan test mode
scan_en             in     1          scan shift enable
scan_in             in     16         chain inputs
scan_out            out    16         chain outputs, each from its lockup latch
rx_tdata            in     32         receive stream
rx_tvalid           in     1
rx_tready           out    1
out_tdata           out    32         cancelled stream
out_tvalid          out    1
out_tready          in     1
==================  =====  =========  ====================================================

Broadcast
---------

The top sends ``bc_start`` for one cycle at the start of every block, with
``bc_ref`` = jb and ``bc_valid`` low. The raw pass follows, read from the
block's S SRAM, at up to one beat a cycle, in two parts. Its first beat can
come in the cycle after ``bc_start``.

- Part 1 carries references jb, jb+1 and jb+2 word by word: for a = 0 to
  127 the beats (jb, a), (jb+1, a) and (jb+2, a), in that order.
- Part 2 carries reference jb+3, the constrained reference of the block
  before. The top sends it only once every link shows ``sts_w_ready``, in
  pair order: words a = 0, 64, 1, 65, ... 63, 127 (beat c carries word
  ``{c[0], c[6:1]}``).

When every link shows ``sts_e_ready`` and the power update is done, the top
sends the normalized pass: the four references in the order jb, jb+1, jb+2,
jb+3, each in pair order, at most one beat every two cycles, with bc_data = Xn
and the exponents in ``bc_exp0`` and ``bc_exp1``.

The broadcast takes the same number of cycles, at most 6, from the S SRAM read
of a beat to every link's input register. The first raw beat of a block
reaches the links at least ``XF_LAT`` + 1 cycles after the last normalized
beat of the block before.

Block schedule
==============

The top runs two sequences, one a block ahead of the other.

- Transforms. The top transforms block b (references jb to jb+3 in turn, each
  into its S words) once every reference has delivered block b into its S
  SRAM, the engine is idle, CTRL.RUN and READY are set and no memory BIST is
  requested. It needs no link status, so the transforms of block b+1 run
  while the links work on block b.
- Passes. The top starts block b (``bc_start``, then the raw pass) when its
  spectra are complete, the normalized pass of block b-1 has ended, every
  link shows ``sts_ready``, ``sts_rx_full`` and ``sts_out_room``, CTRL.RUN is
  set and no memory BIST is requested. After the raw pass it runs the power
  update of block b on that S SRAM. The normalized pass of block b follows
  the power update and ``sts_e_ready``. The S SRAM is free for block b+2
  when the normalized pass ends.

The power update of block b+1 reads P(k) and writes it back after the
normalized pass of block b has read every P(k), because it starts after the
raw pass of block b+1, which starts after that normalized pass has ended.
The normalized pass of block b therefore sends the reciprocal of the power
that block b's update left, as the specification requires.

In a link, the filter accumulates Y in region 2 as the raw beats arrive. The
three beats of one word in part 1 meet in a holding register, and only the
third writes Y, so part 1 reads nothing from the store. Each beat of part 2
reads Y and writes the final sum. J1 starts with the first beat of part 2 and
issues its stage 0 butterfly n only after the sums of words n and n+64 are
written, which the pair order delivers in turn. J2 follows, and the link
raises ``sts_e_ready``.

The holding register keeps its sum across gaps in the broadcast, so the three
beats of a word may be spread out but must not be interleaved with the beats
of another word. To pace stage 0, the link counts the words of the stream as
their writes reach the store and passes half the count to the engine, which
issues butterfly n only while n is below it. A store word is readable from
the cycle after its write, and the count adds a cycle, so the engine reads a
pair at least two cycles after its second word was written.

During the normalized pass every beat updates both weights of its word, a read
and a write on each weight SRAM, so a beat takes two cycles. The beats of
reference jb (the first 128) also write v16 into region 0. When adaptation is
enabled, J3 starts with the first normalized beat and issues its stage 0
butterfly n only after the v16 words n and n+64 are written. J4 follows, and
then the correction of W_jb runs on the weight SRAMs in cycles that no beat
uses. ``sts_w_ready`` is low from the end of J2 until the correction has
written its last word (it stays high when adaptation is disabled), so that
part 2 of block b+1, which filters reference jb, reads corrected weights.
The link checks by assertion that no raw beat reads a row that the correction
has not finished.

Cycle budget
------------

With LANES = 1 the first full pass measured 4,733 cycles a block in the
workload run, at commit 28388f8. The top started block b, transformed its
four references one after another (965 cycles for the first, whose last
stage waited for the normalized pass of block b-1, then 711 each, 3,106 in
all) and sent each raw beat as the transform wrote it. The links ended the
filter 27 cycles after the last transform and ran J1 (711) and J2 (648). The
normalized pass took 1,064 cycles, and the next block started 233 cycles
into it, when the pass was within ``START_LEAD`` of its end. Every phase of
that chain waited for the one before it:

=====================================  ===========  =================================
phase                                  cycles       resource
=====================================  ===========  =================================
four top transforms, raw pass          3,106        top engine
end of the filter                      27           link pipeline
J1, J2                                 1,364        link engine
normalized pass, up to the next start  236          broadcast, weight SRAMs
block time                             4,733
=====================================  ===========  =================================

Busy cycles per block in that run: the top engine 2,844, the link engine
3,101 (J3 took 964 because the normalized beats held its issue slots), the
weight SRAMs 1,792 (raw pass 512, normalized pass 1,024, correction 256) and
each S SRAM 512 for the arrival plus the transforms, the power update and
the normalized pass.

The revised schedule takes the top's transforms out of the links' chain and
starts J3 and J1 on their first input words. Counted with a transform of
about 600 cycles (three multiplier cycles for each non-trivial twiddle
factor, one for a butterfly without), the chain of one block in a link, from
the start of the normalized pass of block b-1, is:

=====================================  ===========  =================================
phase                                  cycles       resource
=====================================  ===========  =================================
normalized beats of jb, J3 stage 0     256          weight SRAMs, link engine
rest of J3                             about 420    link engine
J4                                     about 600    link engine
correction of W_jb                     256          weight SRAMs
part 2 of the raw pass, J1 stage 0     about 200    weight SRAMs, link engine
rest of J1, J2                         about 1,050  link engine
pipeline latencies and handshakes      about 150
block time                             about 2,950
=====================================  ===========  =================================

The other phases run beside that chain: the normalized beats of the other
three references (768 cycles) during J3 and J4, part 1 of the raw pass of
block b (384 cycles) during J4, and the power update (about 530 cycles)
during J1 and J2. The normalized beats take store port A in every other
cycle, and a butterfly reads all four banks in its issue cycle, so J3 and J4
lose issue slots while they run beside the pass. The chain has little
margin for that, and the workload run's ``block_cycles`` is the figure that
counts. runs/ records it for each attempt.

The top's own limit is its S SRAMs. One S SRAM holds block b from the end of
the normalized pass of block b-2 to the end of that of block b, that is over
two block times, for the arrival (512 writes at back-to-back input), the
four transforms (at least 662 cycles each by count, since stage 3 writes two
S words a butterfly through the single port, and 711 measured) and the time
from the start of the raw pass to the end of the normalized pass (about
2,730). Two block times must hold all three, so the top allows a block time
of about 2,950 cycles with 662-cycle transforms and 3,050 with 711, close to
the links' chain.

The block time holds for inputs that deliver a block at up to one sample a
cycle once ``tready`` rises, as the workload run's inputs do. A source at
exactly the carrier rate (a sample every 25 cycles) takes 3,175 cycles to
deliver a block into its S SRAM, and the S SRAM is then held through the
transforms and both passes, about 8,300 cycles in all at one lane. A
receive half is held until J4 of its block ends. Each input therefore needs
an upstream buffer of about 125 samples on a receive stream and 105 on a
reference to run at the carrier rate without loss, and the integration
notes state it.

Configuration travels with the work of its block. The top samples ALPHA
for the power update and DELTA for the normalized pass of block b at that
block's start, and holds them until the pass has ended. Each link keeps
two copies of ADAPT and mu: one for the block being filtered, and one for
the block whose update, J3, J4 and correction are still running, released
when its correction ends. ``sts_w_ready`` is high after reset.

The first raw beat of a block reaches the links at least
``W_WRITE`` - ``W_RAW`` + 1 cycles (8) after the last normalized beat, so
that the weight unit has written that beat's weights before any raw beat
reads them. A receive half is released when J4 of its block ends, or when
J1 ends if adaptation was disabled for the block, because J3 writes c(t)
into it.

Memory BIST needs the top idle: no transform, no pass and no arrival write
in progress. HOLD lets a running transform sequence finish its four
references and a started block finish its passes, and then starts nothing
more. Spectra transformed for a block that has not started are discarded
with the rest of the SRAM contents.

SRAM ports by phase
-------------------

The table gives, for each phase of a block, the SRAM ports that it uses.
Port A of a bank only reads and port B only writes. A phase that shares a
store with another takes its cycles as the store access rules above say.

==============================  ===============================  ==========================================
phase                           unit                             ports
==============================  ===============================  ==========================================
reference arrival               ``ref_in``                       S SRAM of the block (one write a cycle)
transform of reference j        ``xform`` (top)                  S SRAM of the block (stage 0 reads, stage 3
                                                                 writes), top store A and B
raw pass                        ``bcast``                        S SRAM of the block (reads)
filter                          ``wunit``                        both weight SRAMs (one read each a beat),
                                                                 link store B in region 2 (part 1, once a
                                                                 word), A and B in region 2 (part 2)
power update                    ``pwr``                          S SRAM of the block (reads), top store A and
                                                                 B in region 1
J1, J2                          ``xform`` (link)                 link store A and B
normalized pass                 ``bcast``                        S SRAM of the block (reads), top store A in
                                                                 region 1
update                          ``wunit``                        both weight SRAMs (a read and a write each
                                                                 a beat), link store A in region 2, B in
                                                                 region 0 for reference jb
J3, J4                          ``xform`` (link)                 link store A and B, between announced
                                                                 cycles of ``wunit``
correction                      ``wunit``                        link store A in region 0, weight SRAMs in
                                                                 cycles that no beat uses
==============================  ===============================  ==========================================

No S SRAM port is driven twice in a cycle, and the S SRAM of block b is idle
before block b+2 writes it. Each beat reads one weight from each weight SRAM,
and every weight of block b is written before block b+1 reads it. Assertions
in the RTL hold these rules.

Partition port budgets
----------------------

The top registers every signal that it sends to a link in a flop placed
above that link, and registers every signal from a link on arrival, so a
partition port keeps most of a cycle. The budgets outside the partition are:

=====================================  ==================  ===============================================
ports                                  outside, ns         derivation
=====================================  ==================  ===============================================
``bc_*``, ``cfg_*``, ``sts_*``,        2.0 in and out      the top's flop (0.5), its wire and buffer (0.8)
``mbist_*``                                                and the skew between the trees (0.5), rounded up
``rx_*``                               3.6                 the top's 3.2 and 0.4 for the south port strip
``out_*``                              4.0                 the top's 3.6 and 0.4 for the south port strip
``test_mode``, ``scan_en`` (test)      50% of the period   the top's 40% and its buffer tree across the die
``scan_in`` (test)                     60% of the period   a chain can enter from the previous link's
                                                           lockup latch, half a cycle late
``scan_out`` (test)                    40% of the period   as at the top
scan ports (``func``, ``bist``)        20% of the period   they carry no data there
=====================================  ==================  ===============================================

Registers
=========

The register port is a four-phase handshake in the ``reg_clk`` domain. The
master sets ``reg_addr``, ``reg_we`` and ``reg_wdata``, raises ``reg_req`` and
holds all four until ``reg_ack`` rises; for a read, ``reg_rdata`` is valid while
``reg_ack`` is high. It then lowers ``reg_req`` and waits for ``reg_ack`` to fall
before the next request. Addresses are byte addresses of 32-bit registers.

=======  =========  ======  ==========  ==========================================================
address  name       access  reset       fields
=======  =========  ======  ==========  ==========================================================
0x000    ID         RO      0x544F5231  identification
0x004    CTRL       RW      0x3         bit 0 RUN (start blocks), bit 1 ADAPT (update weights)
0x008    MU         RW      3           bits 4:0 step shift mu, use 1 to 31
                                        (0 makes the update unstable)
0x00C    ALPHA      RW      3           bits 3:0 power smoothing shift a
0x010    DELTA      RW      256         bits 31:0 regularization delta; 0 is stored as 1
0x020    STATUS     RO      0           bit 0 READY, bit 1 HOLD (memory BIST requested), bit 2 BIST_DONE
0x024    BLOCKS     RO      0           blocks started since reset (wraps)
0x028    STALLS     RO      0           cycles in which a block was due but a stream had not delivered it
                                        or an output had no room (wraps)
0x02C    BLOCK_GAP  RO      0           bits 15:0 longest interval between block starts, in clk cycles
                                        (saturates); a write of any value clears it
=======  =========  ======  ==========  ==========================================================

Other addresses read as zero and ignore writes, and unused bits of a
register read as zero. A block is due in a cycle where RUN and READY are set,
no memory BIST is requested and the normalized pass of the block before has
ended (block 0 is due from the end of the clear). STALLS counts a due cycle
in which a reference or receive stream has not delivered the block or an
output has no room, not one in which only the transforms are still running. Once ``reg_ack`` has risen
it stays high until ``reg_req`` falls, whatever the core's reset does, and the
request is not served again. CTRL, MU, ALPHA and DELTA are
sampled at the start of each block, so a write during a block takes effect in
the next one.

BLOCK_GAP records the longest interval between two block starts since
``rst_n`` or the last write to 0x02C, so that software can see how much of
the block time is left in the system. A start is the cycle in which BLOCKS
first shows its new value. The register file sees it as a change of the
lowest bit of BLOCKS, counts ``clk`` cycles from each start in a saturating
16-bit counter, and at the next start keeps the count if it is the larger.
An interval counts only if RUN was 1 and HOLD 0 in every cycle from its
first start to its second. A write to 0x02C clears the register and wins
over an interval recorded in the same cycle, which is lost. The cases in
which a write, a reset, RUN or HOLD meet an interval are listed in
*tormentil-sic ports and registers*, section When requests meet. BLOCK_GAP
came with release 1.2 as an ECO on the released top, together with version
2 of the IDCODE; release 1.1 has neither.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which loads
IDCODE in Test-Logic-Reset.

============  ======  =========  ================================================================
instruction   code    DR         length  data register
============  ======  =========  ================================================================
IDCODE        0x1     32         0x27AE1001 (version 2 in bits 31:28; release 1.1 reads 0x17AE1001)
MBIST_CTRL    0x8     1          START, loaded at Update-DR, captured as its value, cleared by trst_n
                                 and Test-Logic-Reset
MBIST_STATUS  0x9     32         bit 0 DONE, bit 1 PASS, bits 7:2 top SRAMs (u_smem0, u_smem1,
                                 u_tmem0 to u_tmem3), bits 13:8 u_link0 (u_wmem0, u_wmem1,
                                 u_tmem0 to u_tmem3), bits 19:14 u_link1, 25:20 u_link2, 31:26 u_link3
BYPASS        0xF     1          and every other code
============  ======  =========  ================================================================

The instruction register captures binary 0001. PASS is DONE with no fail bit
set. A rising edge of START while HOLD is already set is ignored.

Memory BIST
===========

A rising edge of START, seen in the ``clk`` domain, requests the test. The
synchronizer and the edge detector of START reset to 1, so that a START left
high through a reset of ``clk`` does not start the test again. The request
raises HOLD: every input stream lowers ``tready``, the top starts no further
transform or block (a block whose start was decided in the cycle in which HOLD
is set still starts, up to two cycles later), and each output stream sends only the samples already read
from its SRAM and then keeps ``tvalid`` low until ``rst_n``. The samples of the
output buffer that were not sent are discarded, and so is a block that the top
has transformed but not started. When the top and every link are idle,
the engines of all five levels run March C- at once on their six SRAMs, each
2P SRAM once through port A and once through port B. Each engine keeps MEN and
BIST_MEN low for one cycle on each side of every change of BIST_EN. DONE and
the fail bits then hold until ``rst_n``. The test destroys the SRAM contents,
so the design must be reset before it carries traffic again.

Clocks and resets
=================

=========  ======  =========  ==============================================
clock      period  reset      logic
=========  ======  =========  ==============================================
clk        8 ns    rst_n      datapath, register file, BIST
reg_clk    20 ns   reg_rst_n  register port handshake
tck        100 ns  trst_n     TAP
=========  ======  =========  ==============================================

Each reset asserts asynchronously and is released through ``rst_sync`` in its
own domain. With ``test_mode`` high, ``rst_sync`` passes the port reset straight
through, so that the scan patterns control every reset. The register port's handshake synchronizers are cleared by both
resets, each passed through a two-flop synchronizer into the other domain and
used there as a synchronous clear.

- ``rst_n`` alone resets the datapath, the register file and the BIST state,
  then clears the weights, the bin power and the reference history (515 to
  518 ``clk`` cycles) with every input ``tready`` low. A register request
  pending at the port is held and is served after the reset ends, unless its
  acknowledge was already on its way to the port, in which case it completes
  before the reset.
- ``reg_rst_n`` alone resets the port side of the handshake. A request that the
  core has taken completes in the core; one it has not taken is dropped.
- ``trst_n`` alone resets the TAP. A test in progress runs on. The TAP
  follows ``tms`` from the third rising edge of ``tck`` after ``trst_n`` rises.

============  =================================================================
reset         minimum length
============  =================================================================
rst_n         80 ns (ten clk cycles, four reg_clk cycles)
reg_rst_n     80 ns (four reg_clk cycles, ten clk cycles)
trst_n        200 ns (two tck cycles)
============  =================================================================

RTL freeze
==========

The RTL is frozen again at commit 41471f4, the last commit that changed
``rtl/``, for the block-time goal: the block schedule of this section (two
sequences at the top, J3 and J1 started on their first input words,
butterflies with quarter-turn twiddles issued without the multiplier) and
lane selects carried down the transform pipe bring the workload run to
3,185 cycles a block at LANES = 1, against 3,200 (the block time record of the runs).
The first freeze, at commit 28388f8 (4,733 cycles), is superseded. A later
change to ``rtl/`` needs a new whole sign-off of both levels; none has been
made on this RTL yet.

==========================  ===========  =============
figure                      ``rxlink``   ``tormentil``
==========================  ===========  =============
synthesized cells           35,142       37,280
synthesized cells, 28388f8  33,171       36,134
==========================  ===========  =============

The outlines follow from the synthesis area, the growth to the final
layout measured on the build of commit 4288971 (1.132 for the partition,
1.183 for the top) and the 62% target, as doc/floorplan.rst gives them.
