Habanera-QRD accuracy study
===========================

The fixed-point datapath is compared with a float64 evaluation of the same
windows. Both see exactly the same quantized snapshots, signatures and cancel
vectors, so the figures below measure the arithmetic of the array alone
(CORDIC rotations, compensation, rounding and the result words). The study is
``model/accuracy.py`` and runs in about 30 seconds::

    python3 model/accuracy.py            # 16 windows, noise at -54 dBFS
    python3 model/accuracy.py --noise -48

The reference is ``P = (I/64 + sum(u u^H))^-1`` over the window, and after
each accepted cancel ``x`` the term ``x x^H`` is removed from the covariance.
For a signature ``s`` it gives ``w = P s`` and ``|v|^2 = s^H P s``.

Signal model
------------

Full scale is 1.0 in format E. All levels are per element.

================== ============================================================
item               model
================== ============================================================
array              16 elements, half-wavelength line, ``a_k = exp(j pi k sin(theta))``,
                   directions uniform in +-60 degrees
noise              complex Gaussian, -54 dBFS (sigma = 2^-9)
interferers        three, constant envelope with a random phase each snapshot,
                   40, 30 and 20 dB above the noise
packets            two, constant envelope symbols ``b_n`` over the whole window,
                   30 and 10 dB above the noise
signatures         ``0.707 a(theta)`` toward each packet
cancel vectors     ``x = sum(u_n b_n*) / sqrt(sum |b_n|^2)`` in format E
================== ============================================================

A packet of S dB has a received power per element S dB above the noise power
per element, which is what the gateway reports for a decoded packet. The
cancel vector is the least-squares share of the window that is correlated
with the packet's decoded symbols. Removing ``x x^H`` then leaves the
covariance of the window with that share subtracted, which is always positive
definite. The second packet's vector is formed from the window after the
first packet's share has been subtracted. A vector built from a long-term
channel estimate instead of the window's own data can remove more than the
window holds. If it removes more than the regularized covariance holds, it
fails the floor, even for a packet that is present. One that removes less can
pass and still push the factor out of format L (specification, Downdate
acceptance).

The third cancel repeats the 30 dB packet's vector after it has been
accepted. This is the downdate past the floor, because the window no longer
holds that share.

Results
-------

Largest relative errors over 16 windows. "w shape" is the error left after
the best complex scale factor is applied to ``w``, which is what matters once
the receiver normalizes.

================== ========== ======= ======= =======
factor             steered to w       w shape \|v\|^2
================== ========== ======= ======= =======
updates            30 dB      3.3e-04 3.3e-04 6.5e-05
updates            10 dB      6.8e-05 3.8e-05 6.2e-05
after 30 dB packet 30 dB      1.2e-02 5.6e-04 1.2e-02
after 30 dB packet 10 dB      2.2e-03 2.2e-03 2.1e-04
after 10 dB packet 30 dB      1.2e-02 6.5e-04 1.2e-02
after 10 dB packet 10 dB      2.2e-03 2.1e-03 6.7e-04
================== ========== ======= ======= =======

================== ======== =========== ============ ================ =======
cancel             accepted factor kept \|x\|^2      g (float)        g error
================== ======== =========== ============ ================ =======
30 dB packet       16 of 16 -           0.96 to 8.51 0.00392 to 0.259 1.1e-02
10 dB packet       16 of 16 -           0.04 to 1.69 0.274 to 0.965   4.2e-04
30 dB packet again 0 of 16  yes         0.96 to 8.51 -256 to -1.88    1.2e-02
================== ======== =========== ============ ================ =======

Here ``g = 1 - x^H P x`` is the check value after row 16, and "g error" is
the largest relative difference between the array's check and float64.
"factor kept" means that the rejected downdate left every factor word
unchanged.

Largest magnitudes seen, in the units of each value, against the range of
its format or datapath:

================== ======== =========== =====
value              largest  range       used
================== ======== =========== =====
gamma (A)          8.6      256         0.034
a (A)              6.24     256         0.024
z in updates (Z)   7.06     256         0.028
z in downdates (Z) 5.53     256         0.022
L entries (L)      7.24     16          0.452
vectoring cell     14.2     128         0.111
phase rotator      13.2     64          0.206
angle rotator      13.1     2048        0.006
w (W)              55.7     1024        0.054
\|v\|^2 (N)        509      524288      0.001
\|w\|^2 (Q)        3.25e+04 2.09715e+06 0.016
================== ======== =========== =====

Findings
--------

Updates. After a window of 64 updates the weights agree with float64 to
3.3e-4 or better. The worst case is a signature steered at the strong packet,
where ``w`` is small and the quantization of the factor (format L) dominates.

Strong downdates. After the 30 dB packet is removed, ``w`` and ``|v|^2`` are
both off by up to 1.2 percent, but by the same factor, so the normalized
weight keeps a shape error of 6e-4. The cause is the circular compensation
sum, which is 2.3e-7 too large. Every update applies it twice to each entry,
so the factor grows by about 3e-5 over a window, and a downdate with
``beta = x^H R^-1 x`` near 250 magnifies this by ``beta``. We keep the eight
terms. Adding ``(-,23)`` and ``(-,26)`` to the circular sum (error 9e-9) would
cut the scale error to 5.4e-3 and the largest shape error after downdates
from 2.2e-3 to 8e-4, at the cost of two more adder inputs in every
compensation.

Floor. With the packet's share in the window, ``g = 1 / (1 + beta)`` where
``beta`` is taken against the covariance without that share. The diagonal
loading bounds it by ``beta <= 64 |x|^2``, so every such cancel with
``|x|^2`` at most 1023/64 (about 15.98) passes ``g >= 2^-10``. The 30 dB
packets reach ``|x|^2 = 8.5`` and pass with ``g`` at least four times the
floor. Every repeated cancel is rejected and leaves the factor unchanged.

Near the floor. The tables in Results cover cancels whose ``g`` stays at least
four times the floor. Closer to it the scale error of ``w`` grows as about
``5e-5 / g``, and a second accepted downdate near the floor adds to it and to
the shape error. In the table below the 30 dB packet, or both packets, of each
window was raised until its share reached the given ``g`` with no element of
``x`` clipped, and the errors are the largest after those downdates over both
signatures. No value saturated (factor entries at most 7.2). The error of the
check means that a share within about 5 percent of the floor can fall on
either side of it.

================ ================= ========== ======= ======= ======= =======
near-floor       g / floor         windows    w       w shape \|v\|^2 g error
downdates
================ ================= ========== ======= ======= ======= =======
one              2                 8 of 16    2.4e-02 5.0e-03 2.4e-02 3.2e-02
one              1.5               8 of 32    3.1e-02 6.7e-03 3.1e-02 3.5e-02
two              2, then 2.3 to 4  6 of 160   4.3e-02 2.3e-02 3.7e-02 5.0e-02
================ ================= ========== ======= ======= ======= =======

Each row is printed by ``model/accuracy_near_floor.py``, which takes under a
minute for a row of one downdate and a few minutes for the row of two::

    python3 model/accuracy_near_floor.py --floors 2 --windows 16
    python3 model/accuracy_near_floor.py --floors 1.5 --windows 32
    python3 model/accuracy_near_floor.py --floors 2 --two --windows 160

These errors are sensitive to the last bit of the data. In one window, a
level step that changes a single snapshot word and a single word of ``x`` by
one LSB takes ``g`` from 2.002 to 1.998 floors and moves the error of ``w``
from 2.2e-2 to 2.7e-2 and its shape error from 5.0e-3 to 6.0e-3. The table
therefore gives the size of the errors near the floor, not a bound.

Input level. The binding limit is format E for the cancel vector, not the
floor. A packet's vector elements are about eight times its amplitude per
element, plus the leakage of the interferers into the least-squares estimate,
so they fit only while the packet stays below about -18 dBFS. With the noise
at -48 dBFS a 30 dB packet clips, the clipped vector is no longer a share of
the window, and 15 of 16 of these downdates fail the floor (1 of 16 accepted,
10 dB packets 14 of 16). The receiver should therefore place the noise at
-54 dBFS or lower when it wants to cancel 30 dB packets.

Widths. Every value stays well inside its range. The factor uses the most,
45 percent of format L, because ``P <= 64 I`` keeps ``|L_rk| <= 8``. That
bound holds only while every cancel vector is a share of the window. The gain
vector stays below 8 in downdates, far under the ``8 / gamma`` bound that
sized format Z. In updates the vectoring cell can reach at most 74.6
(``gamma`` and ``|a|`` are at most 45.3 for any input in format E), so its
35 bits hold every valid case. Note that the hyperbolic gain of 0.023 uses about five of
the guard bits, so a hyperbolic vectoring step is accurate to about 2^-19
rather than to the last bit of format A.
