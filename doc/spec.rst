==================================
dalby-svd specification
==================================

dalby-svd is one node of the massive-MIMO downlink precoder. Eight identical
nodes are chained. Each node serves 16 of the 128 antennas for up to 8 spatial
layers. For every subcarrier group a node takes its 16x8 complex channel block,
reduces it to an 8x8 upper-triangular factor with Householder reflections,
merges that factor with the one arriving on the chain using complex Givens
rotations, and forwards the merged factor. The last node, selected by a
configuration bit, then runs a Kogbetliantz SVD on the merged factor (four
fixed sweeps in cyclic parallel order) and sends the singular values and the
right singular vectors out on its chain port.

The block is closed flat in ASAP7 at 1.0 GHz, so there is one level, named
``dalby_svd`` after its top module. The ports, protocols and registers are
specified in the interface document (dalby-svd interface). This document gives
the arithmetic, the jobs, the memories and their schedule, the clocks and
resets, and the physical plan.

The Python reference model (``model/``) implements every rule below and is
bit-exact to the RTL at the message level: the same inputs, configuration and
order give the same output beats, tags, exponents and error flags.

Number formats
==============

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
     - Format
   * - E (element)
     - matrix element, complex
     - 16-bit two's complement real and imaginary parts, 14 fraction bits
   * - K (coefficient)
     - cosine, sine, Householder vector element, unit phase
     - 18-bit two's complement, 16 fraction bits, so that 1.0 (65536) is exact
   * - W (wide)
     - accumulator, norm, dot product
     - 48-bit two's complement parts, 30 fraction bits
   * - exponent
     - block exponent of a factor
     - 4-bit unsigned, carried with every factor on the chain

A row word holds 8 elements, element j in bits [32j+31:32j], real part in the
low half. The value of a factor element is its stored value times 2 to the
power of the factor's exponent. The cosine is real, the sine complex.

Rounding and saturation
-----------------------

Every multiply-add is computed exactly and then rounded once. ``rnd(v, n)``
divides the integer v by 2^n and rounds to nearest with ties away from zero::

    rnd(v, n) = sign(v) * floor((|v| + 2^(n-1)) / 2^n)     for n >= 1
    rnd(v, 0) = v

``satE`` clamps an integer to [-32768, 32767] and ``satK`` to
[-131072, 131071]. Each part of a complex value is rounded and saturated on its
own. Products of an E and a K are in Q30 and products of two Es in Q28; a
product of two Es that enters a W is shifted left by 2. W sums are exact: their
48 bits are never exceeded by any legal input, so no W value is rounded or
saturated.

Datapath operations
===================

Every job is a sequence of the lane operations and rotation-unit operations
below. The order in which the products of one W sum are added does not change
the result, because W sums are exact. The order of rounded operations is fixed
by the job descriptions.

Lane operations
---------------

Each of the LANES complex multiply-accumulate lanes performs one operation per
cycle on two E operands x and y from its operand registers and on the broadcast
coefficients, a real c and a complex s (both K).

``ROT(c, s', x, y)``
   z = c*x + s'*y, exact in Q30, and the result is ``satE(rnd(z, 16))``. The
   effective sine s' is s, conj(s), -s or -conj(s), as the job selects. With
   c = 65536 and s' = 0 the result is x unchanged.

``MAC(m, y)``
   acc = acc + m*y (or conj(m)*y), exact in W, where m is the operand x
   (promoted from Q28 to Q30) or the coefficient s. The first product of a sum
   replaces acc.

The reduction tree adds the lanes' accumulators exactly, either all of them or
in two halves (lanes 0 and 1, lanes 2 and 3), in one cycle.

A W result that becomes an element is converted by ``toE(w, n) = satE(rnd(w, n))``
with the n that each use gives.

Reciprocal square root
----------------------

``RSQ(m)`` takes a positive integer m of at most 48 bits and returns an 18-bit
mantissa y and a shift q with 1/sqrt(m) close to y * 2^-(16+q).

1. Let b be the bit length of m and p = b rounded up to an even number, and
   q = p/2.
2. Normalize to 32 bits: mn = m >> (p-32) for p >= 32 (floor), else
   mn = m << (32-p). Then mn lies in [2^30, 2^32).
3. The seed index is ``idx = 32 + mn[30:26]`` when mn[31] is 1, else
   ``idx = mn[29:25]``. The 64-entry seed table holds
   ``T[idx] = (isqrt(floor(2^42 / N)) + 1) >> 1`` with N = 65 + 2*idx for
   idx < 32 and N = 4*idx + 2 otherwise, so that T approximates
   2^16/sqrt(mn/2^32) at the middle of each interval. Set y = T[idx].
4. With mn18 = mn >> 14, two Newton steps follow, each::

       t1 = (y*y) >> 16
       t2 = (mn18*t1) >> 18
       t3 = 3*65536 - t2
       y  = (y*t3) >> 17

The square root of m is then ``sqrt(m) = rnd(mn18*y, 34 - q)`` where needed.
RSQ is only ever applied to m > 0; each operation below states what happens
for a zero input.

Rotation-parameter unit
-----------------------

The unit is fully pipelined: it accepts one operation per cycle and returns
every result a fixed number of cycles later. It has no state between
operations. Its operations are these.

``GIVENS(x, y)`` with x and y complex W values (an E input is promoted to W
by a left shift of 16, a K input by 14) returns the real cosine c (K),
the complex sine s (K) and the new diagonal r (E) of the rotation that zeroes
y against x::

    new_p = c*row_p + s*row_q
    new_q = c*row_q - conj(s)*row_p

1. M = the largest magnitude of the four parts. If M = 0, return c = 65536,
   s = 0 and r = 0 (the rotation is the identity, the diagonal is unchanged and
   its phase is one).
2. Normalize both by one shift: k = bitlen(M) - 16, xn = x >> k and
   yn = y >> k (arithmetic, floor; a negative k shifts left). Every part of
   xn and yn then lies in [-2^16, 2^16).
3. nx = |xn|^2, n = nx + |yn|^2, (yg, qg) = RSQ(n).
4. If nx = 0, the unit phase is ph = 65536 and the magnitude a = 0. Otherwise
   (yh, qh) = RSQ(nx), ph = satK(rnd(xn*yh, qh)) (complex, each part) and
   a = rnd(mn18(nx)*yh, 34 - qh) (the magnitude of xn in its own units, with
   mn18 from RSQ of nx).
5. c = satK(rnd(a*yg, qg)).
6. v = rnd(conj(yn)*yg, qg) (complex), s = satK(rnd(ph*v, 16)) (complex product).
7. rootn = rnd(mn18(n)*yg, 34 - qg), r = satE(rnd(ph*rootn, 32 - k)).

``HOUSE_A(sigma, x0)`` starts a Householder column step: sigma is the squared
norm of the column (W, real) and x0 its top element (E). It returns the new
diagonal ``R_kk`` (E), the start ``v0`` of the Householder vector (17-bit parts,
Q14) and ``D2`` (W, real)::

    if sigma = 0:  R_kk = 0, v0 = 0, D2 = 0
    alpha = rnd(mn18(sigma)*ys, 34 - qs)           (Q15), (ys, qs) = RSQ(sigma)
    nx0 = |x0|^2 (Q28)
    if nx0 = 0:   ph = 65536
    else:         (yx, qx) = RSQ(nx0)
                  ph = satK(rnd(x0*yx, qx))
    R_kk = satE(rnd(-ph*alpha, 17))
    v0   = x0 + rnd(ph*alpha, 17)
    D2   = sigma + 4*(|v0|^2 - nx0)                 (W, Q30, exact)

D2 is the squared norm of the Householder vector as rounded, so u = v/|v|
keeps unit norm for columns of every size. A D2 built from alpha and |x0|
instead lets small columns scale their neighbours by up to several hundred LSB.
HOUSE_A expects sigma < 2^32, so that v0 fits its 17 bits.

``HOUSE_B(D2)`` returns ``(yd, qd) = RSQ(D2)``, or yd = 0, qd = 1 for D2 = 0.

``HU(e, yd, qd)`` returns one element of the unit-norm Householder vector,
``u = satK(rnd(e*yd, qd - 1))``, for e = v0 (the top row) or e = A_ik (the
rows below).

``MAG(x)`` returns the magnitude of an element: with n = |x|^2 (Q28),
``satE(rnd(mn18(n)*y, 34 - q))`` for (y, q) = RSQ(n), and 0 for n = 0.

Jobs
====

One job at a time uses the lanes: QR, merge, SVD or send.

QR of a channel block
---------------------

The block B is 16 rows (antennas) by 8 columns (layers) of Es.

1. Norm pass. N_j = sum over the 16 rows of |B_ij|^2 (Q28, exact) for each of
   the 8 columns. The local exponent el is the smallest e >= 0 with
   ``64*N_j < 63 * 2^28 * 4^e`` for every j, so that every scaled column norm
   stays below 1 - 2^-6.
2. Scaling pass. A = ROT(c = 2^(16-el), s' = 0, x = B, y = 0) for every
   element (el is at most 4 for any 16-bit input).
3. Column steps k = 0 to 7, each on rows k to 15 of A:

   a. sigma = sum over i >= k of |A_ik|^2 (W); x0 = A_kk.
   b. HOUSE_A(sigma, x0) gives R_kk, v0 and D2; HOUSE_B(D2) gives (yd, qd).
   c. u_k = HU(v0, yd, qd) and u_i = HU(A_ik, yd, qd) for i > k.
   d. For each column j > k: w_j = sum over i >= k of conj(u_i)*A_ij (W), and
      W_j = toE(-w_j, 15), which is -2*w_j as an element.
   e. Update: A_ij = ROT(c = 65536, s' = u_i, x = A_ij, y = W_j) for i >= k and
      j > k. Row k is then final: R_kj = A_kj for j > k, and R_kk from step b.
      Elements below the diagonal are not computed and are zero in the factor.

With sigma = 0 the step leaves the rows as they are and R_kk = 0. The diagonal
of the local factor is complex (R_kk = -ph*alpha).

Merge
-----

The merge combines the chain factor Rc (exponent ec) and the local factor Rl
(exponent el) with the same tag into one factor of exponent e. Elements below
the diagonal of either input are taken as zero.

1. Norm pass. Nc_j and Nl_j are the column norms squared (Q28, exact) of the
   two factors. e0 = max(ec, el), and
   ``S_j = (Nc_j >> 2(e0-ec)) + (Nl_j >> 2(e0-el))``. If
   ``64*S_j >= 63 * 2^28`` for any j, e = e0 + 1, else e = e0. e saturates
   at 15.
2. Shift-in. Each row of Rc is replaced by ROT(c = 2^(16-(e-ec)), 0, x, 0),
   and Rl likewise with e - el; a shift of 17 or more gives zero rows. A
   shift of zero leaves the row unchanged.
3. Rotations. For each column k = 0 to 7 and each i = 0 to k, in the order of
   the wave t = k + i, row k of Rc is rotated with row i of Rl:
   (c, s, r) = GIVENS(x = Rc_kk, y = Rl_ik), and for j = k to 7::

       Rc_kj = ROT(c, s,        x = Rc_kj, y = Rl_ij)
       Rl_ij = ROT(c, -conj(s), x = Rl_ij, y = Rc_kj(old))

   Both new values use the old values of the two rows. Rotations of one wave
   are independent. The merged factor is Rc after all 36 rotations; columns
   below the diagonal are zero.

The rotations form a dependent chain of 15 (one for each wave). The
rotation-parameter loop, from the lane result that holds Rc_kk (or Rl_ik)
leaving the lane to the cosine and sine that use it reaching every lane, is at
most 24 cycles; an RTL assertion checks this on every rotation.

SVD
---

The last node runs the SVD on the merged factor R (exponent e), or on the
local factor when it is also the first node.

1. Shift-in by one: every element becomes ROT(c = 32768, 0, x, 0), and the
   exponent of the singular values is e + 1 (saturating at 15). V starts as the
   identity (16384 on the diagonal).
2. Four sweeps of seven steps. Step t (0 to 6) of every sweep rotates the four
   disjoint pairs (p, q), p < q, formed from (t, 7) and
   ((t+m) mod 7, (t-m) mod 7) for m = 1, 2, 3. Every pair (p, q) with p < q
   occurs once per sweep.
3. For each pair of a step, all from the values at the start of the step,
   with a = R_pp, b = R_pq, c0 = R_qp and d = R_qq:

   a. Gram: alpha = |a|^2 + |c0|^2, gamma = |b|^2 + |d|^2,
      beta = conj(a)*b + conj(c0)*d (all W, exact).
   b. (c2, s2, -) = GIVENS(gamma - alpha, 2*conj(beta)).
   c. (cv, sv, -) = GIVENS(65536 + c2, conj(s2)), both K inputs promoted to W
      by a shift of 14. This is the half-angle step.
   d. The row rotation is taken from the larger column of the rotated block.
      If gamma >= alpha, x' = ROT(cv, sv, d, c0) and
      y' = ROT(cv, sv, b, a); (c', s', -) =
      GIVENS(x', y') and the row rotation is cl = c', sl = -conj(s').
   e. Otherwise x' = ROT(cv, -conj(sv), a, b), y' = ROT(cv, -conj(sv), c0, d)
      and (cl, sl, -) = GIVENS(x', y').

   Taking the rotation from column p alone fails when that column of the
   rotated block is zero while R_pq is not: an all-ones block then ends with
   every singular value at zero.

4. Then, for the whole step:

   a. Column update of R and V, for every row and every pair::

          X_ip = ROT(cv, -conj(sv), X_ip, X_iq)
          X_iq = ROT(cv, sv,        X_iq, X_ip(old))

   b. Row update of R (after the column update), for every pair and every
      column j::

          R_pj = ROT(cl, sl,        R_pj, R_qj)
          R_qj = ROT(cl, -conj(sl), R_qj, R_pj(old))

5. After the last step, sigma_i = MAG(R_ii) for i = 0 to 7.

Every zero norm follows the GIVENS rule (c = 1, s = 0), so blocks with fewer
than 8 layers, and blocks that are already diagonal, leave their rows and V
columns unchanged.

Send
----

A factor goes out as 8 beats, row k on beat k, with zeros below the diagonal.
An SVD result goes out as 9 beats: beat 0 carries sigma_i as the real part of
element i (imaginary parts zero), and beats 1 to 8 carry the rows of V. Tag and
exponent are constant over a message; in an SVD result the exponent belongs to
the singular values, and V is unscaled.
