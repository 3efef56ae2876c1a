Mudskipper-PRACH plan
=====================

Mudskipper-PRACH is the beamformed PRACH combiner and detector of a 64T64R
radio unit. Four slices each combine the tones of 16 antennas into eight fixed
beams and pass partial sums along a chain. The correlator at the east end
accumulates the repetitions of an occasion, correlates each beam with the
Zadoff-Chu root, takes an inverse DFT and tests each cyclic-shift window
against a noise-scaled threshold. The top decodes configuration, merges
detections across adjacent beams and sends reports. It is built in ASAP7 for
one clock, ``clk``, at 1.125 GHz (888 ps) at SS, 0.63 V, 100 C.

The ports, formats and register map are in doc/interface.rst.

Levels
------

===================  ==========================  ==============================  ==================
level                module                      instances                       macros
===================  ==========================  ==============================  ==================
slice partition      ``prach_slice``             ``u_slice0`` to ``u_slice3``    2 fakeregfile_64x64
correlator partition ``prach_correlator``        ``u_correlator``                6 fakeram_256x128,
                                                                                 2 fakeregfile_128x64
top                  ``prach_top``               the block                       none of its own
===================  ==========================  ==============================  ==================

Sizing
------

``LANES`` in ``prach_pkg`` sets the slice's throughput and size. A lane is one
complex multiply-accumulate a cycle. A tone of 16 antennas and 8 beams is 128
products, so lane ``l`` owns antennas ``lK`` to ``lK + K - 1`` with
``K = ceil(16 / LANES)`` and a tone takes ``C = 8K`` cycles.

=========  ===  ===  =========================
LANES      K    C    note
=========  ===  ===  =========================
2          8    64
3          6    48   lane 2 owns antennas 12 to 15 only (K = 6 covers 18)
4          4    32   planned
5          4    32   rejected at elaboration: lane 4 would own no antenna
6          3    24
=========  ===  ===  =========================

Four FDM occasions of 139 tones at 30 kHz arrive in one symbol of
37,500 cycles, so a tone may take at most 37,500 / 556 = 67 cycles. Every
accepted value of ``LANES`` carries them.

Datapath arithmetic
-------------------

All values are two's complement integers. ``>>`` is an arithmetic shift right
(rounding toward minus infinity), and ``sat16`` clamps to -32,768 to 32,767.

Slice
~~~~~

Beam ``b`` of a tone is ``y_b = sum over a of w(b, a) x(a)`` over the
slice's 16 antennas, a plain complex product with no conjugate:

* ``re = sum (I(a) wI(b, a) - Q(a) wQ(b, a))``
* ``im = sum (I(a) wQ(b, a) + Q(a) wI(b, a))``

One product term is at most 2^23 in magnitude, so a product pair takes 25
bits, a lane's accumulator 29 bits and a slice's sum 29 bits. The chain adds
the four slices' sums exactly in 32 bits, with no rounding.

Input scaling
~~~~~~~~~~~~~

The correlator scales the chain's I and Q by the occasion's shift ``s``:
``v = sat16((x + 2^(s-1)) >> s)`` for ``s`` from 1 to 15, and ``v = sat16(x)``
for ``s = 0``.

Accumulation
~~~~~~~~~~~~

Slot ``s = 139 f + t`` of beam ``b`` holds 16-bit I and Q. A beam for an
unwritten slot is stored as ``v``; otherwise the slot becomes
``sat16(A + v)``, for I and Q apart.

Zadoff-Chu root
~~~~~~~~~~~~~~~

For root ``u`` (1 to 138), ``w = u^-1 mod 139`` is taken when the packet is
written. For tone ``k`` from 0 to 138

* ``theta(k) = 70 (w k^2 + k) mod 139``
* ``c(k) = round(16384 cos(2 pi theta(k) / 139))``
* ``s(k) = round(16384 sin(2 pi theta(k) / 139))``

where round is to the nearest integer (no value falls on a half). This is the
DFT of the time-domain sequence ``exp(-j pi u n (n + 1) / 139)``, divided by
its value at ``k = 0``.

Correlation
~~~~~~~~~~~

Each tone ``k`` of beam ``b`` of FDM occasion ``f`` is multiplied by the
conjugate root, with the accumulated value ``A`` (zero for an unwritten slot):

* ``Y_re(k) = (A_re c(k) + A_im s(k) + 8192) >> 14``
* ``Y_im(k) = (A_im c(k) - A_re s(k) + 8192) >> 14``

for ``k`` from 0 to 138, and ``Y(k) = 0`` for ``k`` from 139 to 255.

Inverse DFT
~~~~~~~~~~~

The 256-point inverse DFT is radix 2, decimation in frequency, in place. The
twiddle table has ``C(m) = round(16384 cos(2 pi m / 256))`` and
``S(m) = round(16384 sin(2 pi m / 256))`` for ``m`` from 0 to 127. For stage
``g`` from 0 to 7, with span ``h = 128 >> g``, each index ``i`` whose bit ``h``
is clear forms one butterfly with ``i + h``:

* ``X[i] = a + b``
* ``d = a - b``, ``m = (i mod h) << g``
* ``X_re[i + h] = (d_re C(m) - d_im S(m) + 8192) >> 14``
* ``X_im[i + h] = (d_re S(m) + d_im C(m) + 8192) >> 14``

where ``a = X[i]`` and ``b = X[i + h]`` before the stage. After stage 7,
``x(n) = X[bitrev8(n)]``. Every value stays within 24 bits and is stored in
32 bits.

Power delay profile and window test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``p(n) = (x_re(n) >> 8)^2 + (x_im(n) >> 8)^2`` for ``n`` from 0 to 255, under
  2^31.
* ``noise = sum of p(n)`` over the 256 bins, under 2^39.
* ``T = (threshold * noise) >> 16``, with the 8.8 threshold factor.

With ``Ncs`` from 1 to 139 there are ``W = min(floor(139 / Ncs), 64)``
windows. Window ``v`` starts at lag ``L(v) = (139 - v Ncs) mod 139`` and spans
``Ncs`` lags upward, which is bins ``B(L(v))`` to ``B(L(v) + Ncs) - 1`` with
``B(L) = floor((256 L + 69) / 139)``. ``Ncs = 0`` gives one window over bins 0
to 255, and ``Ncs`` above 139 gives none.

A window's peak is its highest ``p(n)``, at the lowest bin that has it. The
window detects when the peak is above ``T``, and its advance is the peak's
bin less the window's first bin. Preamble ``v`` with delay ``d`` peaks at lag
``(d - v Ncs) mod 139``, so a delay from 0 to ``Ncs - 1`` stays in window
``v``.
