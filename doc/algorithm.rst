=========================
Fit algorithm and formats
=========================

The engine runs one fixed program for every track. A batch executes four
kernels in order: SEED once, then for each plane STEP (repeated ``steps`` times)
and PLANE, and finally FINAL. Each kernel is a list of operations for one
context (``model/program.py``), which the ROM generator schedules across the
contexts and which the functional model (``model/fit.py``) executes in program
order with the bit-exact unit functions of ``model/arith.py``. The same
algorithm in double precision is ``model/reference.py``.

An operation is one of:

* a multiply-accumulate (``Mac``), a sum of exact 24 x 24 products, each one
  optionally negated, rounded once by the shift of the operation and saturated
  to 24 bits;
* a square root or a division on the shared divider;
* a field evaluation, which returns Bx, By and Bz at a position.

A product operand is a value, a constant table entry, a plane parameter or the
hit of the current plane. A constant such as 1.0 or 2.0 is written as a
product of two table entries, and a single value is added as a product with a
power-of-two entry (``one20`` and so on), so every term of a sum sits on the
same binary point.

Algorithm
=========

Units are mm, T and GeV. The track moves in z, and its state is
(x, y, tx, ty, q/p) with the equations of motion

.. math::

   x' = t_x,\quad y' = t_y,\quad
   t_x' = c\,(t_x Q + t_y B_z - B_y),\quad
   t_y' = c\,(t_y Q + B_x - t_x B_z)

with Q = ty Bx - tx By, c = kappa (q/p) N, N = sqrt(1 + tx^2 + ty^2) and
kappa = 0.299792458e-3 GeV/(T mm). This is the usual form
tx' = c (tx ty Bx - (1 + tx^2) By + ty Bz), with the common product Q
computed once.

Seed
----

SEED sets z to Z_REFERENCE, the covariance to the diagonal below, the
accumulated Jacobian to the identity and the chi-square to zero. Its one
division gives the first 1/N from the Pade form (4 + u) / (4 + 3u) with
u = tx^2 + ty^2.

.. list-table:: Initial covariance (diagonal, all other elements zero)
   :header-rows: 1

   * - element
     - sigma
     - variance
   * - x, y
     - 1 mm
     - 1 mm^2
   * - tx, ty
     - 0.01
     - 1e-4
   * - q/p
     - 0.1 /GeV
     - 0.01 /GeV^2

Step
----

A step of length h takes the state from z to z + h with the classic
fourth-order Runge-Kutta rule on (x, y, tx, ty). Stage 1 is at the start,
stages 2 and 3 use h/2 and stage 4 uses h, and the four field evaluations are
made at the stage positions. The step ends with

.. math::

   x \leftarrow x + \tfrac{h}{6}(t_1 + 2t_2 + 2t_3 + t_4),\quad
   t \leftarrow t + \tfrac{h}{6}(k_1 + 2k_2 + 2k_3 + k_4)

summed in one accumulation each, so the step rounds every state value once.

The slope normalization uses the divider once per step:

* N1 at stage 1 is the square root of s1 = 1 + tx^2 + ty^2 (rounded to nearest).
* 1/N at stage 1 comes from the 1/N carried in the store by two Newton steps
  y <- y (2 - N1 y). After a plane update the carried value can be off by
  about 1%, which is why we spend a second step.
* N at stages 2 to 4 is one Heron step from stage 1,
  N_k = (N1 + s_k / N1) / 2 = (N1 + s_k y1) / 2. We fold it into the
  curvature, c_k = c1/2 + (c1 y1^2 / 2) s_k, so N_k itself is never rounded.
* The carried 1/N for the next step is one Newton step from y1 towards stage 4,
  y <- y1 (3/2 - s4 y1^2 / 2).

The transport Jacobian of the step is first order, from the partial
derivatives at stage 1 with the field held constant (no field gradients).
With M the 2 x 3 matrix of derivatives of (tx', ty') by (tx, ty, q/p),

.. math::

   \frac{\partial t_x'}{\partial t_x} = c\,\Big(\frac{t_x}{s}A + Q - t_x B_y\Big),\quad
   \frac{\partial t_x'}{\partial t_y} = c\,\Big(\frac{t_y}{s}A + t_x B_x + B_z\Big),\quad
   \frac{\partial t_x'}{\partial (q/p)} = \kappa N A

and likewise for ty' with B in place of A and the derivatives of B. The
accumulated Jacobian J = [[I, P], [0, T]] (x and y do not enter the
derivatives) is updated as

.. math::

   P \leftarrow P + h\,T + \tfrac{h^2}{2} M,\qquad T \leftarrow T + h M

which is the product of the step Jacobian with J to first order in hM, with
the h^2/2 position terms kept so that x depends on q/p correctly when a
plane has only one or two steps. Only the 12 elements of P and T are stored.

Plane
-----

PLANE transports the covariance once, C <- J C J^T, in the block form
E = C_ru + P C_uu, C_rr <- C_rr + P C_ur + E P^T, C_ru <- E T^T,
C_uu <- T C_uu T^T (r = x, y and u = tx, ty, q/p). It then makes the
one-dimensional Kalman update with the hit m of the plane. The projection
weights come from the plane parameters ``axis`` and ``other`` (1.0 at f = 20
for the measured coordinate, 0 for the other), so one program serves both
orientations:

.. math::

   h_j = C_{mj},\quad S = V + h_m,\quad r = m - x_m,\quad
   K_j = h_j / S,\quad
   x_j \leftarrow x_j + K_j r,\quad
   C_{ij} \leftarrow C_{ij} - K_i h_j,\quad
   \chi^2 \leftarrow \chi^2 + r \cdot (r / S)

The residual r is exact because the hit and the state position share
f = 10. The division gives 1/S at f = 16, whose relative error reaches 2.6e-4
when S is large (tens of mm^2 at the first plane). Because C_mm then shrinks
by three orders of magnitude in the update, that error would leave the
updated covariance 5% wrong. We therefore extend the quotient by its
remainder: e = 1 - S (1/S) is exact at f = 32, the low part of 1/S is
(1/S) e at f = 38, and each gain adds h_j times that low part in a second
accumulation. This costs 13 terms per plane and brings the covariance
error down to about 1e-3.

PLANE ends by resetting the accumulated Jacobian to the identity and setting
z to the plane z, so the table positions, not the sum of the steps, start the
next plane.

Final
-----

FINAL copies the state into the result words. The chi-square is accumulated
in its result word from the start.

Number formats
==============

A value is a 24-bit two's complement integer, and f is its number of fraction
bits (value = integer / 2^f).

.. list-table:: Formats of the stored and computed quantities
   :header-rows: 1
   :widths: 46 12 10 32

   * - quantity
     - unit
     - f
     - range
   * - x, y, z, hit, h, h/2, h/6, plane z, Z_REFERENCE, stage positions
     - mm
     - 10
     - +-8192 mm
   * - tx, ty, stage slopes
     - 1
     - 20
     - +-8
   * - q/p
     - 1/GeV
     - 20
     - +-8
   * - Bx, By, Bz
     - T
     - 18
     - +-32 (map words +-4)
   * - u = tx^2 + ty^2, Pade numerator and denominator
     - 1
     - 20
     - +-8
   * - s = 1 + tx^2 + ty^2, N
     - 1
     - 21
     - below 4
   * - 1/N, 1/s, Newton corrections
     - 1
     - 22
     - below 2
   * - Q
     - T
     - 18
     - +-32
   * - A, B (field terms of tx', ty'), reduced partial derivatives
     - T
     - 19
     - +-16
   * - kappa N
     - GeV/(T mm)
     - 33
     - +-9.8e-4
   * - curvature c = kappa (q/p) N
     - 1/(T mm)
     - 31
     - +-3.9e-3
   * - c / (2 s)
     - 1/(T mm)
     - 32
     - +-1.95e-3
   * - tx', ty'
     - 1/mm
     - 30
     - +-7.8e-3
   * - tx/s, ty/s
     - 1
     - 19
     - +-16
   * - h c, h kappa N
     - 1/T, GeV/T
     - 22, 24
     - +-2, +-0.5
   * - h^2 c / 2, h^2 kappa N / 2
     - mm/T, mm GeV/T
     - 12, 15
     - +-2048, +-256
   * - covariance element (i, j)
     - 
     - e_i + e_j
     - see below
   * - Jacobian element (i, j)
     - 
     - e_i - e_j + 21
     - see below
   * - plane variance V, S = V + C_mm, 1/S
     - mm^2, 1/mm^2
     - 16
     - +-128
   * - remainder e, low part of 1/S
     - 1, 1/mm^2
     - 32, 38
     - 
   * - gain of x, y / tx, ty / q/p
     - 1, 1/mm, 1/(GeV mm)
     - 22 / 30 / 27
     - +-2, +-7.8e-3, +-0.0625
   * - residual r, r / S
     - mm, 1/mm
     - 10, 12
     - +-8192, +-2048
   * - chi-square
     - 1
     - 14
     - 0 to 512

The per-variable exponents are e = 8 for x and y, 17 for tx and ty and 14
for q/p. With them every product of a Jacobian and a covariance element lands
on one binary point whatever the summation index, which is what lets C J^T be
summed in one accumulation. The resulting ranges are below.

.. list-table:: Covariance and Jacobian formats
   :header-rows: 1

   * - element
     - covariance f, range
     - Jacobian f, range
   * - (x, x), (x, y), (y, y)
     - 16, 128 mm^2
     - identity, not stored
   * - (x, tx) and the like
     - 25, 0.25 mm
     - 12, 2048 mm
   * - (x, q/p), (y, q/p)
     - 22, 2 mm/GeV
     - 15, 256 mm GeV
   * - (tx, tx), (tx, ty), (ty, ty)
     - 34, 4.9e-4
     - 21, 4
   * - (tx, q/p), (ty, q/p)
     - 31, 3.9e-3 /GeV
     - 24, 0.5 GeV
   * - (q/p, q/p)
     - 28, 0.031 /GeV^2
     - identity row, not stored

PLANE_VARIANCE is programmed at f = 16 (mm^2). The variance must be at least
0.008 mm^2 so that 1/S stays in range.

Constants
=========

.. list-table:: Constant table
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``zero``
     - 0
     - zero, for cleared words
   * - ``kappa``
     - 5150395
     - 0.299792458e-3 at f = 34
   * - ``three``
     - 3145728
     - 3.0 at f = 20 (Pade denominator)
   * - ``cov_position``
     - 65536
     - 1 mm^2 at f = 16
   * - ``cov_slope``
     - 1717987
     - 1e-4 at f = 34
   * - ``cov_momentum``
     - 2684355
     - 0.01 /GeV^2 at f = 28
   * - ``one0`` ... ``one22``
     - 2^k
     - powers of two for k = 0, 8, 10, 17 to 22

Plane parameters
================

The plane parameter bus carries the current plane's table entries. Code 7
carries Z_REFERENCE instead of a zero, because SEED needs it and the
constant table cannot hold a programmable value.

.. list-table:: Plane parameter codes
   :header-rows: 1

   * - code
     - name
     - value
   * - 0
     - ``step``
     - h, f = 10
   * - 1
     - ``half``
     - h/2, f = 10
   * - 2
     - ``sixth``
     - h/6, f = 10
   * - 3
     - ``variance``
     - V, f = 16
   * - 4
     - ``z``
     - plane z, f = 10
   * - 5
     - ``axis``
     - 2^20 when the plane measures y, else 0
   * - 6
     - ``other``
     - 2^20 when the plane measures x, else 0
   * - 7
     - ``reference``
     - Z_REFERENCE, f = 10

Store map
=========

Each context owns 16 words in each bank, and each word holds a lo value
[23:0] and a hi value [47:24]. The load and unload phases fix the state words
(word 0, bank 0 word 1) and the result words (words 14 and 15), and bank 0
word 1 hi is left at the zero that the load phase writes. Values that live from
one kernel to the next (z, the carried 1/N, the 15 covariance and 12 Jacobian
elements) have words of their own. The rest of the store is scratch for
values that live across a kernel's stages. Scratch of STEP and scratch of
PLANE share words, and both may use the result words, because FINAL is the
only kernel that writes those. A kernel never uses two names that share a
location.

.. list-table:: Store map per context (names as in ``model/program.py``)
   :header-rows: 1
   :widths: 6 23 23 24 24

   * - word
     - bank 0 lo
     - bank 0 hi
     - bank 1 lo
     - bank 1 hi
   * - 0
     - x
     - y
     - tx
     - ty
   * - 1
     - q/p
     - zero (load)
     - track_z
     - inverse_norm
   * - 2
     - c_x_x
     - c_x_y
     - c_x_tx
     - c_x_ty
   * - 3
     - c_x_qop
     - c_y_y
     - c_y_tx
     - c_y_ty
   * - 4
     - c_y_qop
     - c_tx_tx
     - c_tx_ty
     - c_tx_qop
   * - 5
     - c_ty_ty
     - c_ty_qop
     - c_qop_qop
     - j_x_tx
   * - 6
     - j_x_ty
     - j_x_qop
     - j_y_tx
     - j_y_ty
   * - 7
     - j_y_qop
     - j_tx_tx
     - j_tx_ty
     - j_tx_qop
   * - 8
     - j_ty_tx
     - j_ty_ty
     - j_ty_qop
     - tx2 / e_x_tx
   * - 9
     - ty2 / e_x_ty
     - tx3 / e_x_qop
     - ty3 / e_y_tx
     - tx4 / e_y_ty
   * - 10
     - ty4 / e_y_qop
     - kx1 / g_tx_tx
     - ky1 / g_tx_ty
     - kx2 / g_tx_qop
   * - 11
     - ky2 / g_ty_tx
     - kx3 / g_ty_ty
     - ky3 / g_ty_qop
     - inverse1 / projected_x
   * - 12
     - curvature1 / projected_y
     - curvature_slope / projected_tx
     - force_x1 / projected_ty
     - force_y1 / projected_qop
   * - 13
     - partial_x_x / gain_x
     - partial_x_y / gain_y
     - partial_y_x / gain_tx
     - partial_y_y / gain_ty
   * - 14
     - result_x, half_step_curvature / innovation
     - result_y, half_step_kappa / inverse_innovation
     - result_tx, z_middle / inverse_low
     - result_ty, inverse_square
   * - 15
     - result_q/p
     - chi2
     - step_curvature / gain_qop
     - step_kappa / residual

Where a cell holds "a / b", a is STEP scratch and b is PLANE scratch. The hits
and the track ID stay in the side fields [63:48], which kernels never write.

Operation counts
================

.. list-table:: Work per kernel run (one context)
   :header-rows: 1

   * - kernel
     - operations
     - MAC terms
     - divider
     - field evaluations
   * - SEED
     - 33
     - 35
     - 1 division
     - 0
   * - STEP
     - 82
     - 176
     - 1 square root
     - 4
   * - PLANE
     - 77
     - 174
     - 1 division
     - 0
   * - FINAL
     - 5
     - 5
     - 0
     - 0

STEP spends 56 terms on the stage points, z and the step combination, 48 on
the field terms, curvatures and derivatives of the four stages, 23 on the slope
normalization and 49 on the Jacobian. PLANE spends 84 terms on the transport, 77 on the update and
13 on the Jacobian reset and z. A reference track (6 planes, 2 steps each)
needs 3,196 terms. At 4 lanes the interval bound is 44 for STEP and PLANE
and 15 for SEED (59 and 58 at the chosen 3 lanes). With the dependency chains of the kernels (134 cycles for
STEP, 80 for PLANE) that gives an estimate of about 950 cycles per track in
a full batch, against 1,200. The ROM generator's schedule report replaces
this estimate.

Precision
=========

We compared the fixed-point fit with the reference in doubles for 300 random
ordinary tracks in the reference configuration (``test_precision.py``). The
reference follows the same algorithm without rounding and interpolates the same
field map with exact fractions. Hits come from a fine Runge-Kutta propagation
through the same map and are smeared by 0.1 mm, and seeds are the true state
smeared by the initial sigmas. An ordinary track starts within 200 mm of the
axis with slopes up to 0.25 and q/p between -1 and 1 /GeV.

.. list-table:: Deviation of the fixed-point fit from the reference (300 tracks)
   :header-rows: 1

   * - output
     - largest
     - rms
     - test bound
     - fit resolution
   * - x
     - 5.6e-4 mm
     - 2.8e-4 mm
     - 1.5e-3 mm
     - 0.094 mm
   * - y
     - 2.0e-3 mm
     - 7.1e-4 mm
     - 4e-3 mm
     - 0.14 mm
   * - tx
     - 6.5e-6
     - 2.0e-6
     - 1.2e-5
     - 3.2e-4
   * - ty
     - 5.6e-6
     - 1.6e-6
     - 1.2e-5
     - 1.8e-4
   * - q/p
     - 5.2e-5 /GeV
     - 1.5e-5 /GeV
     - 1e-4 /GeV
     - 4.6e-3 /GeV
   * - chi-square
     - 0.79% (0.097 at 35)
     - 0.010
     - 1.5%
     - 

The chi-square deviation is relative to the larger of 1 and its value. Every
deviation is below 1.2% of the fit's own resolution. Positions are limited by
their 1 um step. q/p moves the last position by only 27 um per 1/GeV, so one
micrometre of position error shows up as about 40 units of q/p in the last
place. The field interpolator's 12-bit fractions contribute less than the
rounding of the state (replacing it by an exact interpolation changes the
figures by under 10%).

The refinements are part of the algorithm, so the reference follows them as
well. Their own effect, the reference with refinements against the reference
with exact N and 1/N at every stage, is at most 8.3e-6 mm in x, 3.6e-5 mm in
y, 4.9e-7 in tx, 1.8e-7 in ty, 2.4e-5 /GeV in q/p and 2.2e-4 of the
chi-square. The refined values have these relative errors (largest over the
300 tracks, asserted in the test):

.. list-table:: Precision of the refined values
   :header-rows: 1

   * - value
     - method
     - relative error
   * - first 1/N (seed)
     - Pade quotient
     - 4.1e-5
   * - N1
     - divider root
     - 2.4e-7 (rounding)
   * - 1/N at stage 1
     - two Newton steps with N1
     - 4.2e-7
   * - N at stages 2 to 4
     - one Heron step from stage 1
     - 1.0e-4
   * - carried 1/N, against stage 4
     - one Newton step from stage 1
     - 3.1e-4

For ordinary tracks no flag is raised. The formats limit a track to
s = 1 + tx^2 + ty^2 below 4, a curvature magnitude kappa N q/p below 3.9e-3 /(T mm),
slope derivatives below 7.8e-3 /mm, position variances below 128 mm^2 and
slope sigmas below 0.022. Outside these limits a lane saturates and the track's
saturation flag is set.

Verification
============

``python3 -m pytest tests/model -q`` runs these checks:

* ``test_fit.py``: operand, shift, scale and constant-table rules of the
  kernels, the operation budget, the flags (saturation, divider exception,
  parity, out of grid, the chi-square cut as a signed compare) and the accumulator case in which the sum overflows 48
  bits and returns into range (terms P, P, 2^26, -P, -P with
  P = (2^23 - 1)^2 at shift 23 give 8,388,607 with the flag);
* ``test_store_map.py``: locations, fixed words, capacity and collisions, with
  broken maps that the check must reject;
* ``test_precision.py``: the figures above, and a reference with a field 1%
  too strong that the comparison must reject.
