Covariance columns
==================

The covariance builder gives the matrix store one new column for each cell of an adaptive pass.
The matrix of cell ``l`` is

.. code-block:: text

   C(l)[i][j] = sigma^2 delta_ij + sum over m of rho(m) s[i+l-m] conj(s[j+l-m])

with ``s[n] = 0`` outside 0 to 7 and ``rho(m) = 0`` for cells below 0 and at or beyond ``N``.
Because ``C(l)[i][j] = C(l-1)[i+1][j+1]`` for ``i, j < 7``, the store shifts its copy and only the last column is computed:

.. code-block:: text

   C(l)[i][7] = sum over k = 0..i of rho(l+k) W[i][k]  (+ sigma^2 for i = 7)
   W[i][k]    = s[i-k] conj(s[7-k])

The column that completes ``C(l)`` therefore needs the powers of cells ``l`` to ``l+7``, which the builder holds in eight registers.
Every rule on this page is exact, and ``model/apc_covariance_model.py`` follows it bit for bit.
The formats ``cfloat`` and ``pfloat`` are those of *Lane units and number formats*.

Columns of a pass
-----------------

At the start of each adaptive pass (``pass_start`` with ``pass_kind`` 1 or 2) the builder loads the store's builder copy with
``sigma^2 I`` over ``col_init`` and ``col_noise``. This is ``C(-8)``, since every power that it could contain lies below cell 0.
It then sends ``N + 7`` columns, for cells -7 to ``N-1`` in order.
The seven columns of cells -7 to -1 only prime the copy, so that the column of cell 0 completes ``C(0)``.
Before each column the builder drops ``rho(l-1)`` from its window and reads ``rho(l+7)`` with one ``power_rd`` of row ``(l+7) / 4``.
It reads nothing when ``l+7`` is at or beyond ``N``, and takes ``rho = 0`` there.

============== ===========================================================================
signal         value with the column of cell ``l``
============== ===========================================================================
``col_entry``  entries ``C(l)[i][7]`` for ``i = 0..7``, each a normalized ``cfloat``
``col_rho``    ``rho(l)`` exactly as read, the ``pfloat`` zero for ``l < 0``
``col_cell``   ``l``, from -7 to ``N-1``
============== ===========================================================================

A ``pass_start`` of kind 0 or 3 sends nothing. Any ``pass_start`` ends the work of the pass before it,
and a column that was offered but not taken is withdrawn.
The builder ignores a handshake in the cycle of ``pass_start``, and the ``col_init`` that follows reloads the store's copy.

Waveform products
-----------------

The 36 products ``W[i][k]`` for ``0 <= k <= i <= 7`` are exact Gaussian integers:

.. code-block:: text

   Re W = Re s[i-k] Re s[7-k] + Im s[i-k] Im s[7-k]
   Im W = Im s[i-k] Re s[7-k] - Re s[i-k] Im s[7-k]

With 16-bit samples, ``Re W`` lies in -2^31 + 2^16 to 2^31 and ``Im W`` in -2^31 + 2^15 to 2^31 - 2^15, so each part is a 33-bit signed integer.
The builder forms each product from the waveform words when it needs it instead of holding all 36, which would take 2,376 register bits.
The diagonal products ``W[7][k] = |s[7-k]|^2`` are real, so entry (7,7) has no imaginary part to compute.

Every product is scaled to full scale before the sum.
Let ``b`` be the number of magnitude bits of the waveform's largest part, the largest bit length of the 16 values ``Re s[n]`` and ``Im s[n]``
in two's complement (-1 and 0 have none, 32,767 and -32,768 have 15). The builder shifts both parts of every sample left by ``15 - b``,
so each product is ``W[i][k] * 2^S`` with

.. code-block:: text

   S = 2 (15 - b),   0 <= S <= 30

A part of magnitude at most ``2^b`` stays within 16 bits after the shift, so the scaled products keep the ranges above and the multiplier keeps its width.
The largest sample part is at least ``2^(b-1)`` in magnitude, so the largest scaled product, a diagonal one, lies between ``2^28`` and ``2^31``.
``S`` depends on the waveform alone, so the builder finds it once a pulse.

Terms of an entry
-----------------

Entry ``i`` of the column is the sum of exact terms, each an integer pair times a power of two:

=================== ========================== ===================== ==================
term                integer part               exponent              present
=================== ========================== ===================== ==================
power ``k``         ``M_k * W[i][k] * 2^S``    ``E_k - S``           ``k = 0..i``
noise               ``I_sigma * 2^14``         ``E_sigma - 14``      entry 7 only
=================== ========================== ===================== ==================

Here ``rho(l+k) = M_k * 2^E_k`` as read from the power unit and ``sigma^2 = I_sigma * 2^E_sigma`` as below.
The factor ``2^14`` places the 27-bit noise mantissa at the top of the 41 magnitude bits that a product can fill.
``M_k`` need not be normalized. A power with ``M_k = 0`` is zero, whatever its exponent.

The entry's exponent ``E`` is the largest exponent among its nonzero terms.
A power term is nonzero exactly when ``M_k``, ``s[i-k]`` and ``s[7-k]`` are all nonzero, since a product of nonzero Gaussian integers is never zero,
so ``E`` is known from the window and the waveform before the sum starts.
An entry without a nonzero term is the ``cfloat`` zero.
Note that a strong cell that meets a zero sample does not set ``E``.
If it did, a waveform with zero samples at either end would flush the weaker entries of every column beside a storm core.

Alignment and sum
-----------------

Each term is aligned to ``E`` by an arithmetic right shift, which truncates toward minus infinity, and the aligned terms are added exactly:

.. code-block:: text

   A_re = sum of (Re part >> (E - e)),   A_im = sum of (Im part >> (E - e))

over the nonzero terms with their exponents ``e``. The terms at exponent ``E`` are kept whole.
A shift of 41 or more leaves 0 or -1.

The sum never overflows its 46-bit accumulator.
``|M_k| <= 1023`` and ``|Re W|, |Im W| <= 2^31`` after scaling give ``|M_k * W * 2^S| <= 1023 * 2^31 < 2^41``, and the noise term is below ``2^27 * 2^14 = 2^41``.
An aligned term therefore lies in ``-2^41`` to ``2^41 - 1``, an entry has at most nine terms, and ``9 * 2^41 < 2^45``.

Normalization
-------------

The entry is ``normalize(A_re, A_im, E)`` by the rules of *Lane units and number formats*.
It keeps 27 magnitude bits, truncates toward minus infinity, saturates above exponent 127 and gives zero below -128.
Note that a sum of -1 in both parts, or -1 and 0, has no magnitude bits under those rules and also gives zero.
Entry (7,7) has ``Q = 0``.

Noise power
-----------

``NOISE`` holds an unsigned mantissa in bits 15:0 and a signed exponent in bits 23:16. Bits 31:24 are ignored.
The builder takes ``sigma^2 = max(normalize(mantissa * 2^exponent), 1.0)``.

The floor of 1.0 is one LSB of the builder's scale, which is the scale of the products ``W``, one sample LSB squared.
It keeps ``C(l)`` at or above the identity in those units, so that a ``NOISE`` of zero still gives a positive definite matrix.
The reset value of ``NOISE`` (``0x00000001``) gives exactly the floor.
As a ``cfloat`` the floor is ``I = 2^26``, ``E = -26``, and a normalized ``NOISE`` is floored exactly when its exponent is below -26.
The largest ``NOISE`` gives ``0xFFFF * 2^127``, which is inside the ``cfloat`` range.

=============== ===================== ================================
``NOISE``       ``sigma^2``           ``col_noise`` as ``(I, Q, E)``
=============== ===================== ================================
``0x00000000``  1.0 (floor)           ``(67108864, 0, -26)``
``0x00000001``  1.0                   ``(67108864, 0, -26)``
``0x00FF0003``  1.5                   ``(100663296, 0, -26)``
``0x00EC0005``  1.0 (floor)           ``(67108864, 0, -26)``
``0x007FFFFF``  ``65535 * 2^127``     ``(134215680, 0, 116)``
=============== ===================== ================================

``col_noise`` keeps this value through the pass, and every column's entry (7,7) adds the same ``sigma^2``.

Accuracy
--------

Only the alignment and the normalization lose bits.
Each aligned term is below its exact value by less than one unit of ``2^E``, and at least one term of the entry is exact,
so ``A`` is below the exact sum by less than ``8 * 2^E`` in each part.
Normalization truncates by less than one LSB of the result. The -1 case above can leave a result up to ``2^E`` above the exact value.

The scaling makes this bound the same at every waveform amplitude.
If the leading term is power ``k``, then ``E = E_k - S`` and ``M_k >= 512``, so the alignment error is below ``2^-6 rho(l+k) 2^-S``.
Since ``|s_max|^2 >= 2^(28-S)`` for the largest sample, that is below ``2^-34 rho(l+k) |s_max|^2``, the scale of the entries that the strongest cell of the window adds.
Without the scaling the bound was ``2^-6 rho(l+k)``, which is ``2^-33`` of that scale at amplitude 12,000 but ``2^-19`` at amplitude 100,
where an entry kept only the 24 or so bits of ``M_k W`` and the matrices beside strong echoes were no longer positive definite.
When the leading term's product comes from the largest samples, its integer part is at least ``2^37`` units of ``2^E``,
and the alignment error is far below the ``cfloat``'s own truncation.
In the model's test every entry lies within 1.41 LSB of its exact value, for waveforms of amplitude 1 to 3,000 as at full scale.

Timing
------

The builder issues one part of one term a cycle through a pipeline of five stages
(operands shifted by ``15 - b``, waveform product, power product, alignment, accumulation) and normalizes each entry in the cycle after its last term is added.
The waveform and ``NOISE`` reach the builder late in the cycle through the lane's configuration banks, so ``b``, ``S`` and the noise term's exponent
each take a register. They settle three cycles after the waveform and ``NOISE``, which are held through the pulse, and the first term issues seven cycles after ``pass_start``.
Entries 0 to 6 take two cycles a term, for the real and the imaginary part, and entry 7 takes one cycle a term with the noise term,
so the column's terms take 65 cycles.

========================================= ============================================
event                                     cycle
========================================= ============================================
``col_init``                              the cycle after ``pass_start``, for one cycle
first column offered                      76 cycles after ``col_init``
column of cell ``l``, ``l + 7 < N``       76 cycles after the handshake of the column before
column of cell ``l``, ``l + 7 >= N``      73 cycles after it, since no power is read
========================================= ============================================

``col_valid`` then stays high until ``col_ready``, with the column unchanged.
A pass of 1,024 cells therefore takes 1,031 columns and about 78,300 cycles when ``col_ready`` never holds the builder back,
which is well inside the solver's time for the same cells.

Model
-----

The lane's reference model calls two functions of ``model/apc_covariance_model.py``:

======================================= ========================================================================
function                                result
======================================= ========================================================================
``init_noise(noise_word)``              ``sigma^2`` as a real ``cfloat``, as sent on ``col_noise``
``new_column(rho_window, wave, noise)`` the eight entries of the column that completes ``C(l)``,
                                        from the powers of cells ``l`` to ``l+7`` and the waveform
======================================= ========================================================================

``product_shift(wave)`` gives ``S``, ``pass_columns`` the whole sequence of a pass, and ``shift_in`` follows the store's builder copy.
You can run the model's checks against a double-precision reference with ``python3 tests/unit/covariance/model_test.py``.
