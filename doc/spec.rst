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

The RTL was frozen at commit 367fbd5, after the first full pass to GDS and
sign-off, together with the outline in section Constraints and floorplan. A
later RTL change needs a reason from a report, a review or a failing test,
named in the commit that makes it. Since the freeze: the assertions wait for
their unit's reset (4d88fc4), a ``CTRL`` write takes one wait state and is
decided from registered ``hwdata`` (9a0dd00), and a bus reset starts the
``CORE_IDLE`` hold-off (7443fcf); the design review record lists the finding
behind each. Release 1.1 changed the RTL to recover area in the same
outline, with the same function, ports and pins: the rotation-parameter unit
takes one request every two cycles (a59218b) and the QR, merge and SVD
schedules were rebuilt for it (cb5fffd), for the reasons in run P21's record
and design review findings V1 to V8.

Release 1.3 added the input counters ``BLOCKS_IN`` and ``FACTORS_IN``
(interface document, section Input accounting) as ECO 1, a base-layer ECO on
release 1.2's routed layout, with its RTL and testbench changes kept as
patches (section How release 1.3 was built). Release 1.4 is a new base
revision. The patched RTL and testbench are now ``rtl/`` and ``tb/``
themselves, so the counters are part of the design, and synthesis gives the
same netlist file as ECO 1's patched synthesis did (SHA-256 beginning
8a776c6d0d0b8f14, in run P53). The block is laid out again on the same floorplan,
this time with spare cells in its base layers (section Spare cells). Release
1.3 still builds from its own commit, cb94649, with ``make final
eco1-final``.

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
   z = c\*x + s'\*y, exact in Q30, and the result is ``satE(rnd(z, 16))``. The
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

The unit accepts one operation every two cycles at most, so two requests are
never issued in successive cycles, and it returns every result exactly
``LAT_ROT`` = 19 cycles after its request. Any longer spacing is allowed. It
has no state between operations, and each of its multipliers serves two
products of one operation in successive cycles (section Rotation-unit
pipeline). A simulation assertion in the unit fails on two requests in
successive cycles. Its operations are these.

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
3. nx = \|xn\|^2, n = nx + \|yn\|^2, (yg, qg) = RSQ(n).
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

D2 is the squared norm of the Householder vector as rounded, so u = v/\|v\|
keeps unit norm for columns of every size. A D2 built from alpha and \|x0\|
instead lets small columns scale their neighbours by up to several hundred LSB.
HOUSE_A expects sigma < 2^32, so that v0 fits its 17 bits.

``HOUSE_B(D2)`` returns ``(yd, qd) = RSQ(D2)``, or yd = 0, qd = 1 for D2 = 0.

``HU(e, yd, qd)`` returns one element of the unit-norm Householder vector,
``u = satK(rnd(e*yd, qd - 1))``, for e = v0 (the top row) or e = A_ik (the
rows below).

``MAG(x)`` returns the magnitude of an element: with n = \|x\|^2 (Q28),
``satE(rnd(mn18(n)*y, 34 - q))`` for (y, q) = RSQ(n), and 0 for n = 0.

Rotation-unit pipeline
~~~~~~~~~~~~~~~~~~~~~~

The jobs issue far fewer than one request a cycle (at most one GIVENS every
two cycles in a merge wave or an SVD step, and bursts of HU and MAG only), so
the unit is built for one request every two cycles. From stage 2 on an
operation passes as two halves one cycle apart: half B carries the x side and
its norm nx, half A the full norm n. Each multiplier takes one product of the
operation in each of its two cycles. Stage s is written at the end of cycle
t+s for a request in cycle t, and the response leaves stage 18.

.. list-table::
   :header-rows: 1

   * - Stages
     - Work
     - Multipliers
   * - 0 to 2
     - operands into their slots, bit length of the largest part, normalizing
       shift
     -
   * - 3
     - squares of the x parts (half B), then of the y parts (half A)
     - 2, 17 by 17 bits
   * - 4
     - nx (34 bits) in half B, then n = nx + \|yn\|^2 (35 bits) or the wide
       operand (sigma, D2) in half A
     -
   * - 5 to 11
     - one reciprocal square root (48-bit input): nx enters in cycle t+5 and
       n in t+6. HU puts its yd and shift in the nx slot.
     - 5, at most 18 by 18 bits
   * - 12
     - mn18*y and x*y with their rounding constants: the magnitude a and the
       phase in half B, rootn and v in half A
     - 3
   * - 13
     - shifts and the unit phase
     -
   * - 14 to 17
     - a pool: r = ph*rootn (or HOUSE_A's diagonal), then c = a*y and the
       four sine products, two of them added in the multiplier's own stage,
       or HOUSE_A's t*(x0 + v0)
     - 4, 18 by 18 bits
   * - 18
     - rounding of s, D2 = sigma + 4*(p2 + p3), zero overrides, response
     -

That is 14 multipliers, where the unit of release 1.0 had 27 (four squares,
two reciprocal square roots of five each and 13 in its back end). Every
product and sum has the width that its operands' ranges need: y < 2^17,
mn18*y < 2^34 and rootn < 2^17, so every pool factor fits 18 bits. A check
over every mn18 (``tests/unit/rotation_ranges.py``) confirms the first two
bounds and runs the pipeline's registers against their declared widths. The
bound on rootn, and that c and s never saturate, come from enumerations made
while the unit was designed, which are not kept as a check. Fields that an
operation does not define (c of HOUSE_B, for example) carry no fixed value.

Jobs
====

One job at a time uses the lanes: QR, merge, SVD or send.

QR of a channel block
---------------------

The block B is 16 rows (antennas) by 8 columns (layers) of Es.

1. Norm pass. N_j = sum over the 16 rows of \|B_ij\|^2 (Q28, exact) for each of
   the 8 columns. The local exponent el is the smallest e >= 0 with
   ``64*N_j < 63 * 2^28 * 4^e`` for every j, so that every scaled column norm
   stays below 1 - 2^-6.
2. Scaling pass. A = ROT(c = 2^(16-el), s' = 0, x = B, y = 0) for every
   element (el is at most 4 for any 16-bit input).
3. Column steps k = 0 to 7, each on rows k to 15 of A:

   a. sigma = sum over i >= k of \|A_ik\|^2 (W); x0 = A_kk.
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

   a. Gram: alpha = \|a\|^2 + \|c0\|^2, gamma = \|b\|^2 + \|d\|^2,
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

Memories
========

The node has six single-port SRAMs, each a ``fakeram7_64x256`` of 64 words of
256 bits (one row word), 33.25 by 46.8 um, with all pins on its left edge on
M4. Its only Liberty view is typical, so timing through it carries a 10% derate
and every figure that depends on it is an estimate. The SRAMs have no write
mask, so a row is always written whole.

.. list-table::
   :header-rows: 1

   * - Instance
     - Read port
     - Words
     - Use
   * - ``u_ing0``
     - A
     - 0-63
     - ingest, even blocks, slot s in rows 16s to 16s+15
   * - ``u_wb0``
     - A
     - 0-15, 16, 24-31, 32-39, 40
     - QR working rows (even steps read here), QR W row, merged factor,
       SVD copy of R, singular-value row
   * - ``u_cq``
     - A
     - 0-63
     - chain queue, factor slot s in rows 8s to 8s+7
   * - ``u_ing1``
     - B
     - 0-63
     - ingest, odd blocks
   * - ``u_wb1``
     - B
     - 0-15, 16, 24-31, 32-39, 40-63
     - QR working rows (odd steps read here), QR W row, merge working rows of
       Rl, SVD copy of R, local factor slots 0 to 2 in rows 40+8s to 47+8s
   * - ``u_vs``
     - B
     - 0-7
     - V of the SVD

Block n goes to ``u_ing(n mod 2)``, slot (n div 2) mod 4, so the node holds up
to eight blocks. Up to three local factors wait for their chain factors, which
is more than the chain needs: the last node waits about 3,600 cycles at most
for the chain factor of a group, less than one group period.

Bank map by job:

* QR: the norm and scaling passes read the block's ingest SRAM; the scaling
  pass writes ``u_wb0`` rows 0 to 15. Column step k reads ``u_wb(k mod 2)``
  and writes rows below k to the other bank, its W row to word 16 of that bank
  (read back once on the other port before the update pass), and the finished
  row k to the local factor slot in ``u_wb1``.
* Merge: the norm pass and the shift-ins read Rc from ``u_cq`` on port A
  and Rl from its ``u_wb1`` slot on port B. Shifted and rotated Rc rows go to
  ``u_wb0`` rows 24 to 31 and Rl rows to ``u_wb1`` rows 24 to 31, and the
  rotations read them back from there, Rc row k from ``u_wb0`` word 24 + k
  on port A and Rl row i from ``u_wb1`` word 24 + i on port B.
* SVD: R in both ``u_wb0`` and ``u_wb1`` rows 32 to 39, every row written to
  both banks in one cycle, so that any two rows are read in one cycle (p on A,
  q on B); V in ``u_vs``, read and written in alternate cycles.
* Send: a merged factor from ``u_wb0`` rows 24 to 31, a local factor (first
  node) from its ``u_wb1`` slot, an SVD result from ``u_wb0`` word 40 and
  ``u_vs`` rows 0 to 7.

Every job's schedule keeps each SRAM to one access a cycle, and the datapath
asserts it. An ingest or chain-receiver write waits in its FIFO while a job
reads that SRAM.

Cycle budget
============

A node accepts one group per 6,144 cycles (163,000 groups per second). The last
node runs a QR, a merge, an SVD and a send in each period; the other nodes only
the first two and the send. The schedules are built for 4 lanes, and the job
controllers check that LANES is 4. The figures for 3 and 5 lanes are estimates
that scale the lane-bound passes.

.. list-table::
   :header-rows: 1

   * - Job
     - 3 lanes (estimate)
     - 4 lanes (measured in unit benches)
     - 5 lanes (estimate)
     - Budget
   * - QR
     - 1,360
     - 1,190
     - 1,110
     -
   * - Merge, from its start
     - 465
     - 418
     - 395
     -
   * - Merge with the wait for a yield point and the drain
     - 655
     - 578 at most (bench)
     - 555
     - 640
   * - SVD
     - 3,150
     - 2,590
     - 2,350
     -
   * - Send (8 or 9 beats, two cycles a beat)
     - 18
     - 18
     - 18
     -
   * - Last node in all
     - 4,990
     - 4,216 (bench: 4,267 a group)
     - 3,870
     - 6,144

The estimates for 3 and 5 lanes add to the estimates made for release 1.0
the cycles that the rotation unit's interval and latency added at 4 lanes.
At 3 lanes the merge with its wait would no longer fit its budget.

The bench measures the figures that sign-off bounds: ``group_cycles`` in the
sustained last-node workload and the largest ``merge_cycles`` of every run.
It counts ``merge_cycles`` at the ports, from the transfer of the chain
factor's last beat, with its local factor complete and no message waiting
ahead, to the first cycle in which ``cout_valid`` carries the merged factor.


Planned size
============

The requirements estimated about 50,000 placed cells. The design as built
has nearly twice that, and the limits plan 100,000 synthesized cells (the
sign-off setting ``cells``, which bounds synthesis at 1.5 times the plan).
The table gives the cells by unit of release 1.2's layout P37, from ``make
cells-by-unit``: after synthesis, and after detailed placement, ahead of the
clock tree and hold repair. It leaves out the six SRAM macros, which the
82,109 synthesized cells include. The routed layout holds 92,081 cells, taps
and fillers not counted, of which 3,891 are hold buffers. Each lane has 5,985
synthesized cells, and the four together 23,940 against 29,340 in release
1.1 (run P29), because synthesis now builds the lane apart. No logic crosses
the lane's border then, so the 127 cells before each lane's inputs, which
reach only that lane, are counted with the datapath. Every other unit comes
from the same RTL as in release 1.1 and moved with the timing around the
lanes, the rotation-parameter unit most (568 cells more).

.. list-table:: Cells by unit (release 1.2's layout P37)
   :header-rows: 1

   * - Unit
     - Synthesized
     - Placed
     - Share of placed
   * - Lanes (4, each about 6,150 placed)
     - 23,940
     - 24,593
     - 28.3%
   * - Rotation-parameter unit
     - 22,140
     - 22,455
     - 25.8%
   * - Coefficient files
     - 5,643
     - 5,975
     - 6.9%
   * - Crossbar, write-back register, reduction tree, read ports, stage
       delay lines
     - 8,254
     - 9,120
     - 10.5%
   * - Jobs and sequencer
     - 8,238
     - 8,565
     - 9.9%
   * - Ingest buffer, chain receiver and transmitter, AHB registers, reset
       synchronizers
     - 10,781
     - 11,348
     - 13.1%
   * - SRAM wrappers
     - 843
     - 857
     - 1.0%
   * - Top level
     - 2,264
     - 3,072
     - 3.5%
   * - Scan-enable buffers
     - 0
     - 887
     - 1.0%
   * - Total
     - 82,103
     - 86,872
     - 100%

The RTL with the input counters synthesizes to 83,030 cells, and synthesis
gave each lane 6,058 of them. Release 1.3 did not place that netlist. Its
layout P47 is P37 with ECO 1's changed cones copied in (section How release
1.3 was built), so its lanes are release 1.2's, and the synthesized column
below reaches the layout only through those cones. The table is from ``make
eco1-cells-by-unit``, a target of release 1.3's tree, on P47. In the routed
column a cell
that the ECO added takes the unit of the cells that drive it or, without
such a driver, of its loads, and a new register the unit of its name. The
counters' increments and much of the repair they needed therefore count
under the two receivers, and part of the new read multiplexer under the
receivers too. Release 1.4 places this netlist itself, together with the
spare cells.

.. list-table:: Cells by unit (ECO 1's layout P47)
   :header-rows: 1

   * - Unit
     - Synthesized (RTL with the counters)
     - Routed
     - Share of routed
   * - Lanes (4)
     - 24,232
     - 24,632
     - 26.6%
   * - Rotation-parameter unit
     - 22,346
     - 22,796
     - 24.6%
   * - Coefficient files
     - 5,533
     - 6,114
     - 6.6%
   * - Crossbar, write-back register, reduction tree, read ports, stage
       delay lines
     - 8,199
     - 9,399
     - 10.1%
   * - Jobs and sequencer
     - 8,206
     - 9,032
     - 9.7%
   * - Ingest buffer, chain receiver and transmitter, AHB registers, reset
       synchronizers
     - 11,183
     - 14,905
     - 16.1%
   * - SRAM wrappers
     - 839
     - 858
     - 0.9%
   * - Top level
     - 2,492
     - 3,599
     - 3.9%
   * - Scan-enable buffers and clock tree
     - 0
     - 1,363
     - 1.5%
   * - Total
     - 83,030
     - 92,698
     - 100%

Release 1.1 cut the rotation-parameter unit from 31,833 synthesized cells
(32,362 placed, run P15) to 21,572, because it now takes one request every
two cycles and each of its 14 multipliers serves two products of one
operation (section Rotation-unit pipeline). The lanes did not change, but
synthesis gave each about 7,340 cells in release 1.1 against about 5,950 in
release 1.0. Run P34 found why: built inside the whole design, each lane's
final adder took a form made for speed (about 1,790 cells against 680) that
the rotation unit's timing steered and the lane's own paths do not need.
From release 1.2 synthesis builds the lane apart, for its own paths, and the
layout repairs setup to 30 ps to make up for the slower paths around it. The
hold buffers fell from 10,581 to 3,740 in release 1.1 (section Clock trees
and routing).

LANES stays 4. One lane is 7.1% of release 1.2's placed cells, so a lane
less would save about 7% of the block. At 3 lanes the cycle budget (section Cycle
budget) estimates the merge with its wait at 655 of its 640 cycles, and the
QR and SVD schedules would have to be rewritten for it. A fifth lane adds 6%
and buys nothing that a limit asks for, since the last node already runs a
group in 4,267 of its 6,144 cycles.

Datapath and micro-operations
=============================

All jobs share one datapath. A job issues at most one micro-operation
(``uop_t``) per cycle, and the datapath delays each field to the stage that
uses it. Stages count from the issue cycle t.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - What happens
   * - 0
     - t
     - SRAM reads, port A from ``u_ing0``, ``u_wb0`` or ``u_cq`` and port B
       from ``u_ing1``, ``u_wb1`` or ``u_vs``
   * - 1
     - t+1
     - read data into the read registers ``rd_a_q`` and ``rd_b_q``
   * - ``ST_XBAR``
     - t+2
     - crossbar into the lane operand registers, coefficients into the lane
       coefficient registers, push of one read register to the chain
       transmitter
   * - ``ST_LANE``
     - t+3
     - lanes start (``LAT_LANE`` = 3)
   * - ``ST_RESULT``
     - t+6
     - lane results and accumulators valid with the tag, loaded into the
       write-back register, reduction tree started
   * - ``ST_WRITE``
     - t+7
     - write-back register written to ``u_wb0``, ``u_wb1`` and ``u_vs``, each
       at its own address, and reduction sums valid

A read register keeps its value until the next read on its port, so one row
can feed several micro-operations. The operand crossbar is described
at the end of this section.

Each lane picks its own coefficient entry: a parameter-file entry (c and s),
a u-file entry (c = 65536 and s from the entry) or the immediate
(c = ``c_imm``, s = 0). A response of the rotation-parameter unit is written
into its file in the response cycle and is seen by a micro-operation whose
``ST_XBAR`` is the next cycle. In the merge, a lane result at cycle R starts a
GIVENS in R, its response comes at R+19, and the rotation issued at R+18
reaches the lanes at R+21, within the limit of 24 cycles.

The coefficient registers hold exactly what the lanes multiply by: the
cosine, which is zero for a MAC, and the effective sine of the
micro-operation's sine mode, or the MAC coefficient conjugated as asked. The
sine keeps 19 bits, so that negating -131072 is exact. A MAC on an operand
multiplies by 4x, which promotes its product from Q28 to Q30.

The write-back register is cleared first when ``wb_clear`` is set, then every
enabled lane writes its slot in lane order and the external element
(``wb_ext_data``) comes last, so a later source wins on a shared slot. The
SRAMs have no write mask, so a row is always written whole.

A job must never read an SRAM in the cycle in which the write of the
micro-operation issued seven cycles earlier goes to it. An RTL assertion
checks this. Ingest writes to ``u_ing0`` and ``u_ing1`` and chain-receiver
writes to ``u_cq`` are granted in every cycle in which the datapath does not
read that SRAM, and wait in their FIFOs otherwise.

The datapath has its own clock gate. It is open in every cycle with a
micro-operation or a rotation request, for ``LAT_ROT`` + 1 cycles after the
last one, and while the core is in reset. The SRAM clocks are never gated,
because ingest and chain writes go on while the datapath sleeps.

Operand crossbar and write-back register
----------------------------------------

The requirements (dalby-svd requirements, section Function) name a 16-by-16
crossbar between the SRAM read registers and the lane operand and write-back
registers. We build its operand half, 16 sources to the 2 x LANES lane
operand registers, and no path from the read registers to the write-back
register, for the reasons at the end of this section.

The operand crossbar (``operand_crossbar``) takes the 16 elements of the two
read registers to the lane operand registers, 8 at the four lanes built.
Sources 0 to 7 are elements 0 to 7 of ``rd_a_q`` (port A), and sources 8 to
15 are those of ``rd_b_q`` (port B). Each operand register is loaded in every
cycle from one 16:1 multiplexer of 32-bit elements, with no load enable and no
other logic, because the read registers sit at the west and east macros and
the crossing is wire-bound. The crossing joins 512 register bits to
64 x LANES, 256 at four lanes. The schedules are built for four lanes: the
merge stops elaboration for any other LANES, and the QR and the SVD assert
LANES = 4 in simulation.

The micro-operation fields that move elements between registers are:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Stage
     - Meaning
   * - ``x_sel[l]``
     - 4 bits for each lane
     - ``ST_XBAR``
     - source of operand x of lane l, port in bit 3 and element in bits 2
       to 0
   * - ``y_sel[l]``
     - 4 bits for each lane
     - ``ST_XBAR``
     - source of operand y of lane l, coded the same way
   * - ``tx_push``, ``tx_port_b``, ``tx_last``
     - 1 bit each
     - ``ST_XBAR``
     - push the read register of port A or B, whole, to the chain
       transmitter, with the last-beat flag
   * - ``wb_clear``
     - 1 bit
     - ``ST_RESULT``
     - clear all eight slots of the write-back register first
   * - ``wb_en[l]``
     - 1 bit for each lane
     - ``ST_RESULT``
     - lane l writes its result
   * - ``wb_slot[l]``
     - 3 bits for each lane
     - ``ST_RESULT``
     - the slot that lane l writes
   * - ``wb_ext_en``
     - 1 bit
     - ``ST_RESULT``
     - the job writes one element of its own, after the lanes
   * - ``wb_ext_slot``
     - 3 bits
     - ``ST_RESULT``
     - the slot of that element
   * - ``wb_ext_data``
     - 32 bits (one E)
     - ``ST_RESULT``
     - the element: a W element, R_kk, a diagonal element of V = I or a
       singular value
   * - ``wr_wb0``, ``wr_wb1``, ``wr_vs`` with a 6-bit word address each
     - 1 + 6 bits each
     - ``ST_WRITE``
     - write the write-back register, whole, to that word

The selects are fields of the micro-operation. The running job sets them
from its frame, the sequencer's job multiplexer passes them on, and the
datapath delays them to the stage that uses them. Both operands of a lane may
take the same source, as in the norm and sigma passes, the scaling pass and
the shift-ins.

The crossbar does not reach the write-back register. In every schedule an
enabled lane writes the slot of the column that its x operand came from, so
``wb_slot[l]`` equals ``x_sel[l][2:0]`` wherever ``wb_en[l]`` is set. The
datapath asserts this at ``ST_RESULT`` for every lane (``wb_slot_check``),
with the ``x_sel`` that the lane used at ``ST_XBAR`` carried along for the
check.

A row write takes all eight slots, because the SRAMs have no write mask, and
a slot that no source has written since the last row write keeps its old
value. The jobs use ``wb_clear`` as follows:

* QR. The scaling pass fills all eight slots with its two micro-operations
  a row. The working rows and the W row of column step k are fresh in the
  columns above k only, and keep stale values in the slots of column k and
  below, which no later step reads. The first micro-operation of each factor
  row k sets ``wb_clear``, R_kk comes as the external element and the lanes
  fill columns k + 1 to 7, so the factor is 0 below the diagonal. Row 7 is
  R_77 alone, after a clear.
* Merge. The first micro-operation of every row write sets ``wb_clear``. The
  lanes then write columns k to 7 of Rc row k, columns k to 7 of Rl row i in
  a rotation and columns i to 7 in its shift-in, so both factors are 0 below
  the diagonal.
* SVD. The first micro-operation of each shift-in row sets ``wb_clear`` and
  the lanes write the columns from the diagonal on. Each row of V = I is a
  clear and one external element. The column, row and V updates fill all
  eight slots with their two micro-operations a row. The first singular
  value clears the register, and every MAG result writes its own slot.
* Send. The send writes nothing.

The datapath asserts the clears (``wb_row_check``). It keeps one flag per
slot, set when the slot is cleared or written by a lane or the external
element. A row write and the next micro-operation's loads can fall in one
cycle (in the merge, Rc row k is written in the cycle in which the Rl
micro-operation after it clears the register), so at a row write the flags
restart from the loads of that cycle, and otherwise they add them. A write to ``u_vs``, or to word 24 or
above of ``u_wb0`` or ``u_wb1``, must find all eight flags set. Words 0 to 16
hold the QR's working rows and W row, which may keep stale slots. The check
covers the merge's rows, the QR's factor rows, the SVD's shift-in, its
updates and the singular-value row.

In the merge a slot below the diagonal last held an element of an Rl row
that a rotation zeroed. For factors within the norm bound these elements
round to exactly 0, so the bit-exact comparison sees a missing clear only
with factors beyond the bound. The merge unit bench has such a case
(``stale_slots``, both factors random at exponent 15), and a copy of the
merge with every clear left out fails it.

Four paths take read-register elements without the crossbar, each in one
cycle at ``ST_XBAR``, the crossbar's own stage:

.. list-table::
   :header-rows: 1

   * - Path
     - Source
     - Select
     - Sink
   * - chain transmitter
     - ``rd_a_q`` or ``rd_b_q``, all 256 bits
     - ``tx_port_b``
     - the transmitter's four-row store (``u_chain_tx``), which feeds the
       ``cout_data`` registers
   * - QR, x0 of column step k
     - element k of the read register of the step's bank (``rd_a_q`` for
       even k, ``rd_b_q`` for odd k), from the sigma pass's read of row k
     - k and the bank, registers of the QR
     - ``x0_q`` in the QR, the x0 of HOUSE_A
   * - QR, HU inputs of column step k
     - element k of rows k + 1 to 15, same port
     - as for x0
     - the QR's rotation-request register (the HU operand)
   * - SVD, diagonal for MAG
     - element i of ``rd_a_q`` (row i of R, ``u_wb0`` word 32 + i)
     - i, delayed from the read
     - the SVD's rotation-request register (the MAG operand)

``check-crossbar`` covers the read-register to operand-register pairs only,
and none of these four paths has a check of its own. They are single-cycle
``clk`` paths with no exception in the SDC, so sign-off's setup timing at SS
and hold timing at SS and FF cover them as they cover every register path.
The transmitter path takes a whole read register, from the west column's
register as well, to the store behind the east edge's ``cout`` registers. We
did not take the slack of these paths apart from the rest.

The requirements (dalby-svd requirements, section Function) also give the
crossbar the row pairing of the merge and the row and column exchanges of
the Jacobi sweeps. In this design both are made by SRAM addresses and
operand selects, and no element changes place:

* Merge. Engine k in wave t reads row k of Rc from ``u_wb0`` word 24 + k on
  port A and row i = t - k of Rl from ``u_wb1`` word 24 + i on port B in the
  same cycle. Each lane takes one column j from both rows (x from port A for
  the Rc update and from port B for the Rl update), and each row is written
  back to its own word.
* SVD. The four pairs of a step come from a fixed table (section QR and SVD
  schedules). R is kept in both banks, so row p is read on port A and row q
  on port B in one cycle, and the selects pick columns p and q for the Gram
  products, x' and y', the column update and the V update. Every rotated
  element is written to its own row and column. Orderings that bring each
  pair together by exchanging rows and columns between neighbouring
  processors need no exchange here, because every column of both rows is one
  select away.

Three passes take rows through the lanes with c = ``c_imm`` and s = 0. These
are the QR's scaling pass (c = 2^(16-el)), the merge's shift-ins
(c = 2^(16-(e-ec)) and 2^(16-(e-el))) and the SVD's shift-in (c = 32768).
The SVD's shift-in always halves and rounds. The other two are plain copies
when their shift is zero, and only these copies could use a direct path from
the read registers to the write-back register. In the frames as built such a
path saves no cycle. The QR's frame and the merge's slot map must also serve
a nonzero shift, which needs the lane's rounding. The merge's shift-ins use
engine slots that are idle in those frames, the frame length of 24 cycles is
set by the parameter loop, and the first shift-in of each row hands Rc_kk or
Rl_ii to the rotation-parameter unit as a lane result. A QR frame shortened
for el = 0 would save at most 16 of its 1,190 cycles, because the scaling
pass takes 32 micro-operations at two a row against 16 at a whole row each,
and no limit needs them.


Sequencer
=========

The sequencer runs one job at a time. At a job boundary or a yield point the
order is send, merge, QR (start or resume) and SVD. A new job starts no
earlier than ``ST_WRITE`` cycles after the last micro-operation and
``LAT_ROT`` cycles after the last rotation request of the job before it. A QR
yields to a ready merge or send after its scaling pass, in the middle of each
column step and at its end; an SVD yields at the end of a step. A merge and a
send never yield.

Local factors use the three slots in ``u_wb1`` as a ring, oldest first, and a
QR starts only when a slot is free. The merged factor waits in ``u_wb0`` rows
24 to 31 until it is sent or read by the SVD's shift-in, and a merge can't
start while that region is occupied. After ``ENABLE`` has been low for 4
cycles, a local factor is dropped when no chain factor is queued and the chain
receiver is idle, and a chain factor is dropped when no local factor, no QR and
no block is held and the ingest buffer is idle.

Merge schedule
--------------

The norm pass takes 20 micro-operations. Each reads row r of Rc (``u_cq``,
port A) and of Rl (a ``u_wb1`` slot, port B), and the column pairs (7, 6),
(5, 4), (3, 2) and (1, 0) are taken in turn. Lanes 0 and 1 hold Rc columns,
lanes 2 and 3 Rl columns, and the sum of column j is read from the lane
accumulator at row j.

The rotations then run on frames of ``LAT_ROT`` + 5 = 24 cycles. Engine k
owns row k of Rc and rotates it with Rl row i (i = 0 to k) in frame
i + k + 2, so wave t = i + k of the dependent chain runs in frame t + 2 and
the 36 rotations take frames 2 to 16. Engine k issues at frame offsets 4k to
4k + 3 for k = 0 to 3, in the order Rc, Rc, Rl, Rl (each row in two halves),
and at 17 + 2(k - 4) and the cycle after for k = 4 to 7, in the order Rc,
Rl. Engine k shifts its Rc row in during frame k + 1, one frame before its
first rotation, and shifts Rl row k + 1 in during frame 2k + 3 in its Rl
slots, one frame before engine k + 1 first rotates that row. Rl row 0 is
shifted in during the last two cycles of frame 0.

Rc_kk leaves lane 0 of the first Rc micro-operation, and the GIVENS of the
next rotation of engine k is issued into parameter entry k in that cycle.
The parameter loop is then 21 cycles from Rc_kk and 22 to 24 from Rl_ik,
against the limit of 24. Engine 4 takes its Rl partner from engine 3's first
Rl micro-operation at offset 14 and issues its own Rc micro-operation at 17,
so its loop is exactly 24,
and the order Rc, Rc, Rl, Rl of engines 0 to 3 is what keeps it there. A
slower unit lengthens the frame, and the loop assertion then fails. Engine
7's Rl micro-operation, at offset 24, falls in slot 0 of the next frame.
Engine 0 uses slot 0 in frames 1 to 3 only, and engine 7 spills in frames 10
to 17. The GIVENS requests of a frame go out at offsets 6, 10, 14, 18, 23,
25, 27 and 29 (the last in the next frame), at least two cycles apart. A
merge issues 137 micro-operations in 418 cycles: 20 in the norm pass, 2 for
Rl row 0, 23 for the other shift-ins and 92 for the rotations.

QR and SVD schedules
--------------------

Both jobs run on fixed frames. Every time below is the issue time of a uop or
rotation request, counted from the first cycle of the frame, and every uop and
request leaves the job from a register. The latencies of the datapath and of
the rotation unit are fixed, so the frames need no handshakes. The datapath's
read-write assertion, and the bit-exact comparison with the model, fail if a
frame is shortened by one cycle.

**QR.** The norm pass reads the 16 block rows twice (columns 0-3, then 4-7,
frames 0-31). The scaling pass (frames 40-71) writes u_wb0 rows 0-15 by frame
78, and the ingest slot is released at frame 72. Column step k then runs on
n = 16 - k rows with P = 2 uops a row for k < 3 (dot product and update in two
halves of four columns) and P = 1 from k = 3 on. Let C be the number of
columns in the last half (3 - k for k < 3, else 7 - k).

.. list-table::
   :header-rows: 1

   * - Work
     - Frame times
   * - sigma pass on lane 0, rows k..15
     - 0 to n-1
   * - HOUSE_A, then HOUSE_B
     - n+6, n+26
   * - HU of row k+j (row re-read at n+44+2j)
     - n+47+2j
   * - dot-product pass, P passes over the rows
     - 2n+64 to 2n+63+Pn
   * - W of the last pass into the write-back register, W row written
     - from 2n+71+Pn, C uops, write 7 later
   * - update pass, rows k+1..15 and then row k into the factor slot
     - U = 2n+Pn+C+78 to U+Pn-1
   * - frame end, last row write
     - U+Pn+6

The HU requests go out every other cycle, because the rotation unit takes
one request every two cycles. HU j returns at n+66+2j and the uop of row
k+j in the first dot-product pass reaches the crossbar at 2n+66+j, so row
k+j has n-1-j cycles to spare and the last row none. The pass starts late
rather than running at half rate beside the HU requests, because each lane
has one accumulator, so a second pass (k < 3) can start only when the first
has read every row. Both choices end the pass in the same cycle, and the
later start keeps the pass and the W timing as they were. The rows must be
read in this order, and the bit-exact comparison with the model fails if
one u is read a cycle early. For k < 3 the W of
the first pass rides on uops 7-10 of the second pass. Step 7 only runs sigma
and HOUSE_A and writes row 7 (R_77 alone) at frame 43. The
QR yields after the scaling pass, at the end of every column step, and in the
middle of steps 0-6 after the W row is written. A step resumes from the W row,
the u file and R_kk, which no other job touches. The longest stretch without a
yield point is the first half of step 0 (145 cycles).

**SVD.** The shift-in copies R into rows 32-39 of both banks with zeros below
the diagonal (frames 0-15, last write at 22), and V = I goes into u_vs between
the shift-in rows. The source is released at frame 17. Each step then takes a
frame of 90 cycles:

.. list-table::
   :header-rows: 1

   * - Work of pair n (n = 0 to 3, in the step's processing order)
     - Frame times
   * - Gram: norms (h0 = alpha, h1 = gamma), then conj(beta) in h0
     - 2n, 2n+1
   * - GIVENS(gamma - alpha, 2 conj(beta)), half-angle GIVENS into entry n
     - 2n+9, 2n+29
   * - x', y' on lanes 0 and 1, GIVENS(x', y') into entry 4+n
     - 2n+47, 2n+54
   * - column update of R, rows p0, q0, ..., q3, two uops a row
     - 55 to 70 (reads one cycle ahead)
   * - row update of pair n, four uops
     - 72, 76, 81, 85
   * - V update of the previous step, one row every 3 cycles
     - 8 to 31

Entry 4+n holds the GIVENS result as returned. When gamma >= alpha the row
rotation is sl = -conj(s'), so the row update swaps its two sine modes. The
processing order of the pairs lets the next step's Gram reads (frames 90 to
96) overlap the last row writes (frames 80 to 95): pair 0 of step t+1 reads
only rows that pairs 0-2 of step t wrote, pair 1 also the q row of pair 2, and
pair 2 all but the q row of pair 3.

.. list-table::
   :header-rows: 1

   * - Step t
     - Pairs in processing order
   * - 0
     - (3,4) (2,5) (1,6) (0,7)
   * - 1
     - (4,5) (3,6) (0,2) (1,7)
   * - 2
     - (0,4) (5,6) (1,3) (2,7)
   * - 3
     - (1,5) (0,6) (2,4) (3,7)
   * - 4
     - (2,6) (0,1) (3,5) (4,7)
   * - 5
     - (0,3) (1,2) (4,6) (5,7)
   * - 6
     - (1,4) (2,3) (0,5) (6,7)

The SVD yields at the end of a step. It first finishes that step's V update in
a tail frame (30 cycles, the V update at frames 0 to 22), since the next job
may overwrite the parameter file, and resumes with a step that has no V update
pending. After the last step the tail also reads the diagonal at frames 0, 2,
..., 14, issues MAG at 3, 5, ..., 17, one request every two cycles, and writes
the singular-value row to u_wb0 word 40 at frame 44. This final tail takes
45 cycles. Every GIVENS of a step frame is at least two cycles from the next,
within the frame and across its end.

.. list-table::
   :header-rows: 1

   * - Job (4 lanes)
     - Cycles, start to done, measured
   * - QR
     - 1,190
   * - SVD
     - 2,590 (23 + 28 x 90 + 45 and two cycles of start and done)

Accuracy and headroom
=====================

We run eight-node chains (a first node, six middle nodes and a last node)
through the model and compare them with a floating-point SVD of the stacked
128x8 channel. The table gives the largest values over one sample of 1,000
chains of random blocks with Gaussian parts (``model/accuracy.py`` with
``--count 1000 --seed 7``, at each standard deviation). They are figures of
that sample, not bounds, and another sample gives other maxima.

.. list-table::
   :header-rows: 1

   * - Figure, largest over the sample
     - Deviation 0.3
     - Deviation 0.01
   * - singular-value error, relative to the largest singular value
     - 1.55e-3 (median 7.8e-4)
     - 5.09e-3 (median 2.1e-3)
   * - orthogonality, max \|V^H V - I\|
     - 7.66e-4
     - 8.58e-4
   * - residual, ||H^H H v_i - sigma_i^2 v_i|| relative to sigma_max^2
     - 2.23e-3
     - 8.68e-3

The model's tests hold 2e-3, 1e-3 and 3e-3 on chains at deviation 0.3. At a
deviation of 0.01 the block exponent, which is never negative, leaves about 8
bits per element, so the singular-value error and the residual rise, while
orthogonality stays about as at 0.3.

Every clamp of satE and satK is counted in every job of every legal chain.
No value that a job uses is clamped in the 35 named cases or in 1,300 random
chains. The cases are random blocks at several scales, the same block on every
node, rank-one blocks, constant blocks at 1.0 and at both full scales, 0.35
and 1.99 times the all-ones upper triangle, 1 to 7 layers and silent layers in
the middle of the block, diagonal blocks, zero blocks and full-scale blocks.
The r output of GIVENS clamps in the half-angle step, where no job uses it.
With 4-bit exponents a shift of 17 or more can't occur, and in an eight-node
chain the exponent stays at 12 or below.

Interface units
===============

Receivers
---------

The channel input (``ingest_buffer``) and the chain input (``chain_rx``) are
one design, ``message_receiver``, with 16-beat and 8-beat messages. Every port
input goes straight into a register, and the ready output is itself a
register, so ready is decided one cycle ahead. Ready for the next cycle is 1
when the four-entry FIFO in front of the SRAM has room for the registered
beat, for a beat that may transfer now while ready is 1, and for the beat
being admitted. Grants of the cycle are not counted. With no
stall, back-to-back beats are taken at full rate (measured 4,973 to 4,998
beats in 5,000 cycles).

The admitted beat may start a new message whenever the beat now on the port
could end the current one, early or not. Ready then also needs ENABLE, as
the core sees it, and a free slot after any commit still in flight. When
ENABLE is 0 or every slot is taken, ready is 1 only in every second cycle
until the message in progress ends, and stays 0 at the boundary.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ch_tlast`` or ``cin_last`` before the last beat
     - dropped on that beat, one ``err_block`` or ``err_chain`` pulse
   * - last beat without the last flag
     - dropped on that beat, every beat up to and including the next last
       flag is taken and discarded, one pulse
   * - complete message
     - offered (``blk_avail``, ``fac_avail``) once its last row is written,
       oldest first, until the sequencer releases it
   * - core reset
     - ready is 0 in every cycle of the reset and rises one edge after it; a
       message in progress is lost

Slots form a ring of eight. Ring slot s is ``u_ing(s mod 2)`` slot ``s div 2``
on the channel input and ``u_cq`` rows 8s to 8s+7 on the chain input. A
dropped message leaves the ring where it was.

Transmitter
-----------

``chain_tx`` holds four rows behind its output registers. A row pushed in
cycle t is on ``cout_*`` with ``cout_valid`` at the earliest in t+2, and a
beat takes at least two cycles. ``space`` is four less the rows waiting in the
FIFO, and counts a push from the next cycle on, so the send job must count
its own pushes in flight. ``msg_sent`` pulses in the cycle after the transfer
of a last beat, while ``cout_tag`` and ``cout_exp`` still hold that message.

Input counters
--------------

Each ``message_receiver`` counts its own messages in a 32-bit register,
``received_count``. It adds the registered last beat,
``last_taken = beat & in_last_q``, which is 1 in the cycle after a beat with
the last flag transferred at the port, malformed messages included. The
register sits behind the receiver's store gate, ``u_store_gate``. That gate
is open in every cycle with a registered beat, so it is open whenever the
count moves, and the counter takes no clock while the port is quiet. Like
every clock gate it is held open while the core is in reset, so the reset
clears the count with the port quiet.

The receiver's output ``received`` is the counter's next value,
``last_taken ? received_count + 1 : received_count``, and the register
bridge's snapshot takes that value at the edge at which it takes ``GROUPS``.
A snapshot at edge n therefore holds every last beat that transferred at
edges before n, exactly as a counter that moved at the port's edge would.
``ingest_buffer`` brings the channel receiver's count out as ``blocks_in``,
and ``chain_rx`` the chain receiver's as ``factors_in``.

The bus side decodes ``haddr[5:2]`` with ``haddr[11:6]`` at 0. Offsets 0x020
and 0x024 are core-owned and read-only, and every offset from 0x028 up is
unmapped. ``core_index`` and ``write_index`` are 4 bits wide, and the
snapshot holds 140 flip-flops, 64 of them for the two counters.

Register crossing
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Crossing
   * - ``ctrl_enable``
     - hclk
     - clk
     - synchronizer
   * - ``ctrl_first``, ``ctrl_last``
     - hclk
     - clk
     - taken when the synchronized ENABLE rises; static while ENABLE is 1
   * - ``read_req``, ``error_ack[2:0]``
     - hclk
     - clk
     - synchronizers, never reset
   * - ``read_ack``, ``core_idle``
     - clk
     - hclk
     - synchronizers, never reset
   * - ``error_req[2:0]``
     - clk
     - hclk
     - synchronizers, reset by ``hresetn``
   * - ``snap_groups``, ``snap_dropped``, ``snap_last_sent``,
       ``snap_blocks_in``, ``snap_factors_in``
     - clk
     - hclk
     - held while ``read_ack`` is 1, taken after the synchronized acknowledge

Each error kind has its own four-phase handshake, and events that come while
one runs are merged into the next, so a core reset can clear the request but
never makes up an event. A read of a core-owned register (``GROUPS``,
``DROPPED``, ``LAST_SENT``, ``BLOCKS_IN`` or ``FACTORS_IN``) raises the request only while the acknowledge is low and not within five
``hclk`` cycles of either reset, takes the value when the acknowledge comes
back, and holds it three more cycles. The read answers ERROR if the
synchronized core reset appears at any point, and otherwise takes up to
8 wait states (measured), or up to 12 when its address phase lies in the
first five ``hclk`` cycles after either reset. The core takes ``FIRST`` and ``LAST`` only when its synchronized
``ENABLE`` rises and keeps them until the next rise, so every group finishes
in the mode in which it was accepted, as long as ``ENABLE`` rises again only
when the core holds nothing.

That is the job of ``STATUS.CORE_IDLE`` and the ``CTRL`` lock (interface
document, section Configuration). ``CORE_IDLE`` is the second stage of the
``core_idle`` synchronizer, forced to 0 while the synchronized core reset is 1
and while the hold-off counter runs. An accepted write that changes
``ENABLE`` from 1 to 0 loads the counter with 7 at the end of its answer
cycle. ``CORE_IDLE`` is taken from the counter's next value, so it reads 0 in
the answer cycle and the six cycles after it. The first wait state or read
that the hold-off lets through reads the value that the synchronizer's first
stage took 12.5 ns after ``CTRL`` changed. The core's idle register falls
within about 6 ns of the change, even for a block that the core takes at the
last moment: two or three ``clk`` edges for the ``ENABLE`` synchronizer, one
for ``cfg_enable``, one for a beat that the receiver's ready, decided a cycle
ahead, still admits, and one for the idle register. ``hresetn`` clears
``CTRL`` as a write of 0 would and loads the counter in every cycle in which
it is low, so a bus reset starts the same hold-off, and a block taken in the
same last moment shows in ``CORE_IDLE`` before the hold-off ends (interface
document, section Resets).

The answer to a CTRL write depends on ``hwdata``, which arrives in the data
phase. The fabric merges ``hreadyout`` into ``hready`` for every master and
slave and expects each slave's response to come from a register, so a CTRL
write takes one wait state. ``ctrl_wait``, set at the end of the address
phase, holds ``hreadyout`` low in the wait state. In the wait state the
verdicts of all eight values are worked out from ``CTRL`` and from
``CORE_IDLE`` in that cycle (the synchronizer's second stage, the
synchronized core reset and the counter's next value, exactly what a
``STATUS`` read in that cycle returns). At its end they are registered in
``ctrl_allowed``, together with ``hwdata[2:0]`` in ``ctrl_data``. The answer
cycle selects the verdict of the registered value. An allowed value gets OKAY
and is written at the end of the cycle, and a refused one gets the two-cycle
ERROR response and changes nothing. No other transfer can start while
``hreadyout`` is low, so ``CTRL`` does not change between the wait state and
the answer cycle. Only ``hresetn`` can, and it wins over the write.

``hreadyout``, ``hresp``, ``hrdata`` and ``irq`` come from flip-flops through
gates only, and ``hresetn`` is a synchronous reset, so no input of the block
reaches these four outputs without passing a flip-flop. No check of ours
looks for such a path. Sign-off's timing would time one against the 220 ps
that the two 1,125 ps AHB budgets and 30 ps of uncertainty leave of the
2,500 ps ``hclk`` period, but it does not flag a path that meets this. A
fan-in query on the register file's RTL, run once for the design review,
found no input in the fan-in of any output of ``ahb_regs``. It found
``hwdata`` when ``hresp`` was made to depend on it.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the bus slave
   * - ``hclk``
     - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns
     - AHB slave and register file

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clock ports run at 100 MHz. Every flip-flop is a
scan flip-flop with a synchronous reset. There are nine chains, eight on
``clk`` balanced within 10% and one on ``hclk``; no chain crosses a domain, so
no lockup latch is needed. Every clock gate's test enable is ``scan_en``.

``rst_n`` passes a two-stage synchronizer into each clock domain
(``reset_sync``); the core's copy resets the whole core and the bus side's copy
tells the register file that the core is in reset. The core's copy has a
third flip-flop, and the core's reset ``rst`` comes from it, at the third
``clk`` edge after ``rst_n`` falls. The two receivers also clear their ready
flip-flops from the synchronizer's output ``rst_early``, one edge ahead of
``rst``, so ready is already 0 in the first cycle of the reset. ``hresetn`` is synchronous
to ``hclk`` and is used directly. Every clock gate is forced open while its
domain is in reset, because a synchronous reset does not reach registers whose
clock is stopped. The minimum reset lengths are those of the interface
document (``rst_n`` 8 ``clk`` and 3 ``hclk`` cycles, ``hresetn`` 2 ``hclk``
cycles): the core clears in one cycle of its synchronized reset, and the bus
side needs three ``hclk`` edges to see the core reset.

Five clock gates on ``clk`` stop the wide registers when they have nothing to
take. Each enable comes from flip-flops, so it settles early in the cycle.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open
   * - ``u_datapath_gate``
     - the datapath (section Datapath and micro-operations)
     - with a micro-operation or a rotation request, and ``LAT_ROT`` + 1
       cycles after the last one
   * - ``u_ingest.u_receiver.u_store_gate``, ``u_chain_rx.u_receiver.u_store_gate``
     - the receiver's FIFO and the messages' side fields
     - in a cycle with a registered beat
   * - ``u_chain_tx.u_store_gate``
     - the transmitter's store and ``cout_data``
     - in a cycle that pushes a row or loads the output registers
   * - ``u_sequencer.u_jobs_gate``
     - the four jobs
     - while a job runs, and 63 cycles after

The jobs' gate stays open for 63 cycles after a job ends, more than the
rotation unit and the write-back take (``LAT_ROT`` + ``ST_WRITE``), so that a
closed gate never stops a job between states. In every bench run the jobs
are already quiet when they end: the bench also passes with the gate closing
at once, so the margin itself is not exercised. An assertion checks that no
job issues, finishes or yields while the gate is closed. In idle, with no channel data, a quiet chain and a
still bus, only the receivers' port registers and counters, the sequencer's
queues, the transmitter's control, the synchronizers and the bus slave are
clocked, and the clock tree above the gates. Every crossing has a
``set_max_delay`` of one period of the faster clock.

The layout adds a sixth gate on ``clk``, ``spare_clock_gate``, which is not
in the RTL. Its branch holds only the spare flip-flops and is stopped in
functional mode (section Spare cells).

Constraints and floorplan
=========================

The SDC has two modes. In ``func``, ``clk`` is 1,000 ps and ``hclk`` 2,500
ps, with an uncertainty of 30 ps for setup and 10 ps for hold, and
``scan_en`` and ``test_mode`` are held at 0. In ``shift`` both clocks are
10 ns and both test inputs are held at 1. Derates are 5% on cells and nets and
10% on the SRAMs, whose only view is typical. Port budgets count from the mean
clock arrival at the registers: channel input 550 ps, AHB and ``hresetn``
1,125 ps, other ports 500 ps, and 20% of the period in ``shift``. The SDC
picks the register nearest that mean as it is read, so every session of the
flow and of our checks reads its wires first and the SDC after them, as
sign-off does (section Clock trees and routing).

The chain ports are constrained at 600 ps, tighter than their 400 ps limit.
Two abutted nodes share one cycle between a ``cout`` flip-flop of one and the
``cin`` flip-flop of the next, so each side keeps about 370 ps after
uncertainty and skew. ``rst_n`` and every crossing between ``clk`` and
``hclk`` are bounded by one ``clk`` period with no hold check.

The outline was sized from the synthesized area at a starting utilization of
46%, with flops counted at their scan flops' size, and frozen with the RTL:
(14,653 + 9,337) um2 / 0.46 gave a square core of 228.42 um and, with a
2.16 um margin, a die of 54,167.9 um2. That area is the frozen figure, and
the locked limits hold it as a goal on the die area (54,167 to 54,169 um2).
Its shape was then set so that nodes abut on the chip's grid: a die of
232.74 um was 4,848.75 M5 tracks wide, so the east node of two abutted nodes
had its north and south pins 36 nm off the tracks, and the router found no
access point on them (``check-views``). The die is now 233.28 um wide, a
whole number of tracks of every vertical layer (M1 and M3 at 36 nm, M5 at
48 nm, M7 at 64 nm, M8 and M9 at 80 nm) and of sites, and 232.2 um high, a
whole number of rows. Each SRAM stands a whole number of M4 pitches above
the core's bottom edge, so its pins stay on the tracks.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
     - Aspect
   * - die
     - 233.28
     - 232.2
     - 54,167.6
     - 1.005
   * - core
     - 228.96
     - 227.88
     - 52,175.4
     - 1.005

The six SRAMs stand in two
columns at the west and east core edges, flush with the edge, with their pin
edges facing the centre (``MY`` in the west, ``R0`` in the east): the ingest
SRAMs at the top near the channel pins, the working banks in the middle, and
the chain queue and V store at the bottom, at the height of the chain pins.
Each column spans the full core height with 43.6 um gaps, and the halo is
2 um. The middle third of the band between the columns, where the crossbar
sits, is held to 60% density during global placement.

The chain pins sit on M4, two tracks apart, centred on ``u_cq`` (west) and
``u_vs`` (east), at the same heights bit for bit. The channel pins are on the
north edge, and the AHB, clock, reset and test pins on the south edge with
``clk`` at its centre. Every pin other than the chain pins and the clocks
stands where release 1.0 put it: the floorplan places them from a table
written from release 1.0's layout (``flow/settings/pins.tcl``, by
``scripts/pin_table.py``), because a chip's top is routed to them and the
pin placer moves them when the netlist changes. Signals route on M1 to M7 (M1 for pin access only). The power grid uses M1 and
M2 rails, M5 and M6 strap pairs every 5.4 um that cross the SRAMs' M4 supply,
and 1.6 um M8 and M9 straps every 21.6 um; M9 carries the supply pins.

The ``clk`` flops, the spare flip-flops among them, form eight scan chains,
cut into eight strips of equal count from west to east after global
placement; each chain runs up one half
of its strip and back down the other. The ``hclk`` flops form chain 8. Once
the clock trees are built, each chain is stitched again inside its own
members, first and last flop: the next flop is the nearest one on the same
leaf clock buffer, or else the nearest on another leaf, and the last flop's
leaf comes last. A shift path between two leaves sees their skew, 24 ps in
the median on release 1.0's layout, which hold repair paid for in buffers.
On layout P25 of release 1.1 the restitch cut the changes of leaf along the
chains from 6,626 to 530 and the scan wire from 55.7 to 25.7 mm. The design has one level and is timed flat, so no timing crosses a
hierarchy.

Clock trees and routing
-----------------------

Every port that switches meets a buffer. The five clock gates and the spare
clock gate stand beside the ``clk`` pin, placed there before legalization and held during the tree
build, so each stops its whole branch of the tree. The register trees of
``clk`` and ``hclk`` use regular-Vt buffers, with 30 ps of skew and 60 ps of
slew at SS.

The SRAM clock pins take a branch of their own from the ``clk`` port: a
repeater every 50 um on M6 and M7, a buffer at each column's middle SRAM and
one beside each pin. With repeaters every 100 um, about 40% of the branch's
delay at FF was wire, which scales less from corner to corner than the
register tree's cells, and the lead at FF fell to 44.4 ps in run P11. The branch's long nets are routed at twice the width
and spacing, because at the least spacing their coupling to neighbouring
wires moved the SRAM clocks by up to 40 ps from one layout to the next. Delay
stages at the branch's or the register tree's root
put the SRAM clocks 100 to 150 ps ahead of the registers' mean at SS and at
least 45 ps ahead at FF, because the SRAM's clock-to-output is the same at
both corners while the tree slows at SS. Signals route on M2 to M7, with M1
for pin access only; M8 and M9 carry power.

Setup is repaired to 30 ps and hold to 15 ps after the clock tree and after
global routing. Hold is repaired each time at ends under the margin only
(15 ps, and 10 ps in the ECO stage). By default the router's repair also
pads ends that already meet the margin, and on release 1.0's layout 40% of the 10,581
hold buffers sat on such ends (run P21). With the restitched chains and this
rule the final layout of release 1.1 (run P29) took 3,740 hold buffers,
against 9,341 on the same RTL without them (run P22), with the same margins.
Release 1.2's layout P37 takes 3,891: timed as sign-off times it, the same
netlist as P29 took 3,463 (layout P35), and the lanes built apart in
synthesis with the setup margin of 30 ps took the rest. The setup margin
was 0 up to release 1.2. With the lanes built apart, routing then left their
multiplier stage at +23.6 ps (layout P36), under the +25 ps that the release
keeps at sign-off. The causes that stay are the input ports' minimum delay of 0 from
the registers' mean clock (about 2,000 buffers on the channel and chain
inputs), which the interface sets, and the SRAM outputs, which the SRAM
clock window covers.

After detailed routing an ECO stage extracts the routed layout and repairs
what is left at SS and FF: setup under 0 ps, hold under 10 ps, and slew,
capacitance and fanout over their limits. Each round repairs, routes the
changed nets incrementally and extracts again, for at most three rounds or
until a round mends nothing. Hold ends that repair leaves get a buffer each,
up to 50, and the stage fails beyond that or when the router leaves a
violation. Its report lists the violations before and after and every cell
it added or resized. Hold repair aims at the clock tree stage's margin of
15 ps. We keep 10 ps of hold
in the block because a chip top that times it flat reads hold a few ps worse
than the block alone does. On the final layout of release 1.0 (run P17) the
stage took one round and added 2,054 hold buffers, most of them on ends that
already met the margin; on that of release 1.1 (run P25) it found two ends at
FF under 10 ps and added 65 buffers at the ends under 15 ps, and on run P29
it added 29. On a layout with nothing under its
targets it passes the routed database on unchanged.

Every stage times the block as sign-off does, with one difference that we
keep on purpose: both corners stay in one session, because repair has to see
both. The wires go in ahead of the constraints. Behind the clock tree and
after global routing they are the router's estimates, which give every via
the kit's resistance from the platform's wire settings. From detailed
routing on they are the hand-off extraction, OpenRCX with the kit's cut
resistances run on the stage's DEF (``scripts/extract_spef.tcl``), which is
also the SPEF that sign-off extracts and that our own checks read. Up to
release 1.1 the flow read its constraints first and timed the routed stages
on the router's own extraction. On layout P29 that put the worst hold end at
FF 7.6 ps above sign-off's 8.7 ps, so the ECO stage's 10 ps target never saw
it (run P33). About 4.8 ps of that came from the port budgets, which then
counted from a register picked before any wire was read, and 2.8 ps from the
router's extraction, which gives data nets more capacitance than OpenRCX
and made setup at SS read 6.7 ps worse on average. With both corners in one
session the port budgets count from the register nearest the mean at both
corners together, where sign-off takes the nearest at each. The router also
reads output port ends lower than OpenSTA does, by up to 50 ps at SS,
because it takes the reference register's clock arrival from the other side
for setup and hold. That only makes the flow pessimistic at ports that have
hundreds of picoseconds to spare.

On release 1.2's layout P37 the flow's final stage reads the same SPEF as
sign-off (run P38), and the two agree within 0.2 ps over the 200 worst hold
ends at FF and within 0.1 ps at every port end under 20 ps
(``make timing-correlation``). Some ends differ by more, all on the
pessimistic side in the flow, where the router times complex AND-OR cells
differently from OpenSTA on the same wires. Hold at SS from an SRAM output
(``u_read_b.rd_q[20]``) reads 30.0 ps in the flow and 43.4 ps at sign-off,
because an AO332x1 takes 22.4 ps in the router and 35.4 ps in OpenSTA.
Setup at SS reads up to 11.1 ps lower in the flow at 10 of the 200 worst
ends, on the lanes' inputs from the crossbar and in the rotation unit. The
worst of them runs through an AO32x1 driven by a 135 ps edge that the router
times at 74.3 ps, against 60.4 ps in OpenSTA.

Spare cells
===========

The block carries 80 groups of spare cells in its base layers, so that a
small late fix can be made in metal alone. A group holds 16 cells and its
own two tie cells:

.. list-table:: One spare group
   :header-rows: 1

   * - Function
     - Name
     - Master
     - Count
     - Inputs tied to
   * - inverter
     - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - TIELO
   * - buffer
     - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - TIELO
   * - NAND2
     - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - TIEHI
   * - NOR2
     - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - TIELO
   * - AND2
     - ``and2``
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - TIEHI
   * - OR2
     - ``or2``
     - ``OR2x2_ASAP7_75t_R``
     - 1
     - TIELO
   * - AOI22
     - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - TIEHI
   * - OAI22
     - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - TIELO
   * - XOR2
     - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - TIELO
   * - 2:1 select
     - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - TIEHI
   * - scan flip-flop
     - ``dff``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - TIELO on D
   * - tie high
     - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     -
   * - tie low
     - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     -

Every master is an RVT cell, the flavour of most of the design's logic
(65,532 of the 92,081 routed cells of release 1.2's layout P37), at x1 or x2
drive. The xp sizes are not used. ``SDFHx1`` is the scan flip-flop that the
design's registers become.

Budget
------

A metal-only change may use up to 8 spare flip-flops and 40 spare gates in
one control unit, or 4 flip-flops and 20 gates anywhere else, all within
25 um (Manhattan) of the registers that it touches. The control units are
the bus slave and register bridge, the channel receiver, the chain
receiver, the sequencer and the chain transmitter. A larger change, such as
one of ECO 1's size (130 flip-flops and two 32-bit increments), stays a
base-layer ECO.

Placing
-------

64 groups stand on a diamond lattice over the logic band, which runs from
x = 37.422 to 195.858 um between the SRAM columns and over the core's
height, y = 2.16 to 230.04 um. The centres lie on a checkerboard of 19.5 um
steps in x and y, so each centre has its neighbours at ±19.5 um in both x
and y, which is a square grid of 39 um along the diagonals x + y and x - y.
The origin is 4.0 um inside the band's west edge and 15.0 um above the
core's south edge. A centre is kept if its diamond (the points within
19.5 um of it, Manhattan) reaches the band, and a kept centre is clamped
2.0 um inside the band. Every point of the band then lies within 19.6 um of
a centre (computed on a 0.25 um grid), which leaves about 5 um for
legalizing against the 25 um of the budget.

16 more groups stand at the register centroids of the control units, taken
after global placement, so that each control unit has at least four groups
within 25 um:

.. list-table::
   :header-rows: 1

   * - Control unit
     - Instance
     - Groups
   * - bus slave
     - ``u_ahb_regs``
     - 2
   * - register bridge
     - ``u_reg_bridge``
     - 2
   * - channel receiver
     - ``u_ingest.u_receiver``
     - 3
   * - chain receiver
     - ``u_chain_rx``
     - 3
   * - sequencer
     - ``u_sequencer``
     - 3
   * - chain transmitter
     - ``u_chain_tx``
     - 3

That makes 80 groups and 1,440 cells. No group stands in the SRAM columns
or in the channels between their macros. The layout must keep two
distance rules, both Manhattan. Every point of the band lies within 20 um
of a planned lattice centre and has a whole placed group (every cell of it)
within 25 um, and every control unit has at least four whole groups within
25 um of its register centroid.

The lattice alone puts one group, 2 flip-flops and 14 gates, within 25 um
of a point next to a lattice centre, because neighbouring centres are 39 um
apart. The budget of 4 flip-flops and 20 gates outside the control units is
therefore met only where two groups lie within 25 um, which is most points
between centres and along the band's edges, and a change next to a lattice
centre reaches the next group at up to about 40 um.

The lattice groups are ``spare_00`` to ``spare_63`` and the control-unit
groups ``spare_64`` to ``spare_79``. A cell is named
``spare_NN_<function>_<k>`` with the names of the group table and k counted
from 0 (``spare_07_nand2_1``, ``spare_07_dff_0``), and a group's ties are
``spare_NN_tiehi`` and ``spare_NN_tielo``.

Every gate input is tied to its own group's TIEHI or TIELO as the group
table gives, and every gate output is left open. The gates and ties are
marked dont_touch, so that no repair sizes, buffers, moves or removes them.
The flip-flops and the spare clock gate are left free until the clock tree
stands, because the tree builder stops on a dont_touch sink. The flip-flops
are marked dont_touch right after the tree, because the repair behind it
would otherwise size them (nine of them on the first layout with spares).

Spare branch
------------

A spare flip-flop has to be usable without a new clock tree, since a
metal-only change can reach a leaf only through the few spare buffers near
it. The spare flip-flops therefore hang on a branch of their own. Its gate,
``spare_clock_gate`` (``ICGx1_ASAP7_75t_R``), stands beside the unit clock
gates at the ``clk`` pin and is clocked from ``clk``. Its test enable (SE)
is on ``scan_en`` like every unit gate's. Its functional enable (ENA) is
held low by a flop of its own, ``spare_clock_enable`` (``SDFHx1``, clocked
from the ``clk`` root), whose data input is tied to its own TIEHI, so its
QN is 0 from the first clock edge after power-up or after a scan shift. All
160 spare flip-flops hang on the gate's output.

With ENA on a TIELO, as the first layout with spares had it (run P54), the
timer took the branch as stopped in both modes, and sign-off's early
run found 111 unconstrained endpoints in each, the scan outputs and scan
inputs behind the spare flops among them. With a flop on ENA the timer
clocks the branch like any gated branch, and the enable is still 0 in
function. The flop is a scan flop at the end of its chain like the spare
flip-flops, and a metal-only change reties ENA from its QN.

In functional mode and in idle the branch is stopped and costs only the
gate's clock pin and the enable flop. In shift the flip-flops shift, and they join the scan
chains by location like every other scan flop, so the scan, tree and
floorplan checks need no exception. Each chain takes the spare flip-flops of
its strip last, ordered among themselves by location and then by leaf
buffer, so a spare flip-flop's output drives only the next spare's scan
input or the chain's scan output. Where a spare's output reached the scan
input of a register of the RTL, sign-off's equivalence check left its next
state undecided (38 such flops on the first layout with spares). The tree is built for the branch like any unit branch.

A metal-only change that uses spare flip-flops ties ENA high, or to the
enable of the unit whose registers the change joins. Each flip-flop that it
uses gets its hold path through a spare AO22 wired as a 2:1 select, which
feeds the flop's own output back in the cycles that do not load it.

Stage and check
---------------

The layout stage ``spares`` creates the groups and the spare gate after
global placement and before the scan stitch and legalization, so they are
stitched and legalized with the rest. ``make check-spares`` checks them on
the legalized database and again on the final one. It fails unless all of
these hold:

* every planned spare is present with its planned master
* every gate input is on a tie net of its own group, and no gate output has
  a load
* every spare flip-flop is clocked from the spare branch and has its data
  input tied low, the spare gate's enable comes from ``spare_clock_enable``,
  whose data input is on its own TIEHI and whose clock comes straight from
  ``clk``, and the gate's test enable comes from ``scan_en`` as the unit
  gates' does
* the gates and ties are dont_touch
* both distance rules of section Placing hold

It also prints the spare flip-flops and gates within 25 um of each control
unit and of each lattice point, which is the budget that a metal-only
change can draw on there.

How release 1.3 was built
=========================

This section records how release 1.3 made its change, and release 1.4 uses
none of it. Release 1.3 added the input counters as ECO 1, a functional ECO
on release 1.2's routed database, and left release 1.2's ``rtl/``, ``tb/``
and layout scripts as they were. The files named here are those of commit
cb94649, from which ``make final eco1-final`` still builds it.

The RTL and testbench changes were patches in ``eco/eco1/``, which make
applied to copies in ``build/eco1``. The patched RTL went through the frozen
synthesis script. Synthesis computes no functional patch, so
``scripts/eco_cones.py`` found the change. Every data sink of the patched
netlist (a register's data input, a clock gate's enable, a macro input, an
output port) was simulated on 1,024 random patterns of the registers, macros
and ports, which both netlists name alike, and compared with the same sink
of release 1.2's netlist. Random patterns seldom reach a transfer in the new
address range, so the bus-side registers that it decides were named in
``eco/eco1/changed.txt``. Simulation flagged 39 sinks and the list 11, where
a structural comparison of the cones had flagged 11,299, because synthesis
restructures logic well away from a change.

The union of the changed cones was copied from the patched netlist into
release 1.2's final database under the prefix ``eco1_``. Its leaves joined
the layout's nets by register and port name, the changed registers' data
pins moved onto the copies, and the start's gates that no longer reached a
load were removed. Four stages did the work:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - insert
     - took every fill cell out and listed it, removed the dead gates, added
       the new cells, joined each new flip-flop to a clock leaf below the
       gate or port that the patched netlist gave it, stitched it into the
       chain ahead of the nearest start flip-flop of its clock, and
       legalized the new cells with every start cell locked
   * - route
     - incremental global and detailed routing of the nets that insert
       touched
   * - repair
     - the flow's ECO repair with its targets and margins, at both corners
       and in both modes, with every start cell held, hold repair adding
       buffers only, and a stop if a start cell was sized or moved
   * - final
     - every start fill cell put back where no cell stood, the gaps filled
       under the prefix ``ECO1_FILL_`` so that no start name returned at
       another site, and the release's end checks, extraction and reports

The insert stage checked each clock join from the leaf up to the first
clock gate or port, because neighbouring leaves belong to other gates and a
counter behind a closed gate loses counts. The flow's own ECO stage, tried
first on the ECO's routed layout, met every target but sized 12 start cells
and moved 15, which the frozen placement forbids. With the start cells held
it left setup at -42.8 ps on the counter's carry chain, behind a start
flip-flop that it could not size. That is why the increment is written as a
select on the last beat (section Input counters), which keeps the loaded
flip-flop off the 16-level carry chain, and the RTL keeps that form.

The ECO had its own sign-off configuration with a ``[frozen]`` table whose
start was release 1.2's final database. Its layout is run P47, and run P51
signed it off from a clean checkout of cb94649.

Verification
============

The reference model in ``model/`` is the specification of every output bit.
Its tests (``tests/test_model.py``) hold its accuracy against a
floating-point SVD, check that no legal case saturates, check the tag, length
and flush rules on small message sequences, and check that the committed
vectors in ``tests/cases/`` equal what their generator makes.

The top-level testbench (``tb/dalby_svd_tb.sv``) was written from this
document and the interface document. It checks every output beat (data, tag,
exponent, last) against the model's vectors, and ``ERROR``, ``DROPPED``,
``GROUPS`` and ``LAST_SENT`` through the bus. Its runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``last_workload``
     - last node under sustained input; prints ``group_cycles`` over a window
       whose every interval lies within 1% of the mean, an idle window for
       power, and one measured merge
   * - ``middle``
     - middle node with chain factors arriving in every phase of a QR;
       prints the largest ``merge_cycles``
   * - ``first``, ``first_last``
     - first node, and first and last node (1 to 7 layers, diagonal,
       correlated, all-ones, zero and full-scale blocks)
   * - ``stalls`` (two seeds)
     - random and long back-pressure on ``cout_ready``, gaps on both inputs
   * - ``errors``
     - short and long blocks and chain messages, stale and early tags
   * - ``registers``
     - register map, reset values, every ERROR case, W1C and ``irq``, the
       ``CTRL`` lock, and the wait states of writes
   * - ``enable``
     - ``ENABLE`` cleared in mid-group, flush, ``CORE_IDLE`` and ``DROPPED``
   * - ``resets`` (three runs)
     - each reset alone in mid-traffic and both together at minimum length,
       from a random start (two seeds) and from all ones, an access in the first cycle after each reset, a
       core reset during a waiting read, a reset from idle with the clock
       gates closed, and a core reset with a merged factor waiting at the
       output and the next group offered in the cycle before, in and after
       the reset's first cycle, where both ready outputs must be 0 (that
       cycle is the one before the reset withdraws the waiting beat)

Six mutants of sign-off's draw survive the top testbench, and we found none
that can change a port. Three came with release 1.1. Two of them change only
the r of a GIVENS (a rounding-constant bit of the pool's first product, and
the GIVENS rounding shift held from the operation before), which no job
reads: the QR takes r from HOUSE_A, the SVD from MAG, and the merge takes
its diagonal from the lanes. The rotation unit's bench catches both, and
``run_arith.sh`` keeps each as a run that must fail. The third forces the
QR's ``half`` flag for one cycle at the end of the HU window in steps 0 to
2, where no window reads it; a shadow copy of the flag beside the real one
differed only in those cycles, in the QR and sequencer benches and in all
twelve top-bench runs.

The other three survived release 1.0 too. With the SVD's prologue condition
stuck true in its valid logic, the job adds micro-operations whose every
field is zero, and an idle valid bit that the sequencer masks; only the
assertion on the jobs' clock gate sees it, and the mutant runs leave
assertions out. Lane
0's valid bit stuck at 1 changes the lane's result and accumulator only while
the lane is off, and every job reads a lane only at ``ST_RESULT`` of a
micro-operation that enables it. The jobs' gate closing at once is described
in section Clocks, resets and modes. The bench can't observe any of them,
because sign-off does not let it reach inside the design.

Every unit has its own bench in ``tests/unit/`` against the model's
arithmetic, and ``tests/xprop/`` runs the four-state reset test: from
power-up, and from an idle first node with its clock gates closed over
unknown data, no control output is unknown after the reset has acted. The
merge's parameter loop is asserted at 24 cycles or less in every run, and the
datapath asserts that no SRAM is read and written in one cycle.

The testbench checks the input counters in every run. It counts the last
beats that its channel and chain sources deliver, malformed messages
included, and compares ``BLOCKS_IN`` and ``FACTORS_IN`` with these counts exactly wherever
it reads ``GROUPS`` and ``DROPPED``. Every time ``CORE_IDLE`` reads 1 after
``ENABLE`` was cleared it takes a drained point and checks the increases
since the previous drained point of the same role, modulo 2^32, with the
identity of the interface document. At the same point it checks the whole
span since the last core reset, which must fall short by exactly the groups
sent as a first node, so a run across a role change shows the identity
failing across the change and holding on each side (review row E4). Every
run ends with a drain. Where ``ENABLE`` is still set, the bench first checks
that ``CORE_IDLE`` reads 0 while a factor is held and that the identity falls
short by the factors held (E3, E5). The first-node run sends three blocks
after 1,000 idle cycles each, one of a single beat that arrives with every
clock gate closed, and ``BLOCKS_IN`` must rise by one each time (E2). Both
counters are read after every reset: ERROR or the bench's count after a core
reset, the kept count after ``hresetn`` alone, and in the first bus cycle
after each reset from idle and after each bus reset of the ``errors`` run.
The ``registers`` run reads 0 from both after reset, gets ERROR for writes
and while the core is in reset, and finds every offset from 0x028 up
unmapped. The bench list was full at twelve runs, so these checks run inside
the existing runs.

The counters' unit bench (``received_count_tb`` in ``tests/unit/``, run by
``make unit`` against ``rtl/``) drives the message receiver and compares its
count with its own at every edge, from reset through mixed messages and an idle stretch, twice through
the wrap at 2^32 with the count preset below it, with the port held not
ready, and across a reset inside a message. The model counts blocks and
factors in the same way (``model/accounting.py``), and its tests check the
identity on message sequences with drops, tag mismatches, malformed blocks
and messages, a drain in mid-traffic and a role change. In release 1.3's
sign-off on ECO 1's configuration (runs P44 and P48) the top testbench
passed (16 items) and caught 28 of 30 mutants (93.3%, 16 of 20 in control
logic), with the same six survivors as above. Mutated copies of the
counters' RTL, made for release 1.3, were each caught by the bench: a count
that misses malformed messages, the two counters swapped, 0x028
still mapped, a count that the core reset does not clear, and a count
clocked by a gate that closes after idle.

Checks of our own
-----------------

Sign-off covers most checks. Our own short scripts cover the rest, each a make
target that fails on a miss. Each was run once on an input made to fail, as
the last column says.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Bar
     - Seen to fail on
   * - routed netlist equivalence
     - ``equivalence-final``
     - the routed netlist equal to the placed one, register by register,
       with ``scan_en`` and ``test_mode`` at 0 and the scan outputs left out,
       every compare point proved (60,084 on layout P29)
     - P29's routed netlist with one datapath AND gate made an OR
       (``equivalence-final-negative``, the register it feeds differs)
   * - scan shift
     - ``check-scan``
     - every chain shifts a pseudo-random pattern, with the inversion its
       netlist gives, after its own length
     - a routed netlist with one chain cut (1 chain does not shift)
   * - SLVT share
     - ``check-slvt``
     - at most 35% of the cells
     - the routed netlist with every cell swapped to SLVT (83.4%)
   * - idle power
     - ``check-power``
     - idle at most 15% of full-load standard-cell power at TT, from the
       gate-level activity of the ``last_workload`` run over its windows
     - run P3 (29.8%), and P3 with the datapath's gate held open (71.4%)
   * - clock skew
     - ``check-skew``
     - port registers within 5% of the period or 30 ps of their clock's mean
       arrival, at SS and FF
     - run P3 with one port register's clock pin moved from its leaf to the
       ``clk`` port (463 ps from the mean at SS)
   * - crossbar
     - ``check-crossbar``
     - every read-register to operand-register pair meets setup in one cycle
       at SS, with no exception
     - an SDC with a two-cycle exception on one read register
   * - chain between two nodes
     - ``check-chain``
     - clock to ``cout`` (derated 5%) plus ``cin`` setup at most
       1,000 - 30 - 50 ps, and clock to ``cout`` less ``cin`` hold at least
       10 + 50 ps, at SS and FF
     - an SS view with one ``cout_data`` bit made late (setup missed by
       114.6 ps)
   * - SRAM clock window
     - ``make final``
     - SRAM clocks 100 to 150 ps ahead of the registers' mean at SS, at
       least 45 ps at FF
     - the first layout of run P6 (31 ps at FF)
   * - floorplan
     - ``check-floorplan``
     - utilization at most 5 points over the 46% at which the outline was
       frozen, outline, keep-outs, pin sides, macro orientation, chains,
       routing layers, every clock gate within 30 um of the ``clk`` pin
     - run P6's placement with ``u_ing0`` turned from ``FN`` to ``N``, run
       P6's placement as it is (its gates stood 67 to 167 um away), the
       first release 1.1 placement against settings that claim 38%, and run
       P29's placement with the ``scan_out[7]`` connection removed
   * - power reports
     - ``power-reports``
     - the clock network's branches (trunk, each gate's subtree, the SRAM
       branch, the ``hclk`` tree) add up to its total within 1% in both
       windows, and every SRAM and register is reached
     - run P8's activity with the SRAM branch left out (-18.2% in idle)
   * - cells by unit
     - ``cells-by-unit``
     - the synthesized netlist is the one the layout placed, the netlist that
       keeps the modules matches it cell for cell, and the totals equal the
       layout's own summaries
     - a netlist with one inverter resized, a summary with one cell more,
       and an AND cell made an OR (37 cells unmatched)
   * - views as the chip reads them
     - ``check-views``
     - two LEF abstracts abutted by translation: every ``cout`` pin meets its
       ``cin`` pin on one layer and track, every north and south pin on the
       grid, supply pins on M9, every routing layer obstructed; the chain
       timed from the Liberty views; each view's arcs at the chain, channel
       and bus ports within 8 ps of sign-off's figure at the same corner,
       the setup view for setup and the hold view for hold
     - a LEF with one ``cout`` pin moved a track, one with no M6
       obstruction, views with one arc moved by 20 ps, the die of 232.74 um
       (its east node's pins off the M5 tracks)
   * - stand-alone constraints
     - ``handoff``
     - every port's setup and hold slack under the hand-off SDC within 1 ps
       of the slack under the source SDC, in both modes at SS and FF
     - the channel inputs' budget moved by 2 ps (266 ports)

We allow 50 ps of skew between the clock ports of two abutted nodes, and the
chip's top must keep their mean register arrivals within it.

