Power rows and result beats
===========================

The power unit turns each result of passes 0 and 1 into a power, floors it, and stores the powers of four neighbouring cells in one 64-bit row of a power SRAM.
The next pass reads the rows back as ``pfloat`` values for the covariance builder.
In pass 2 the result packer turns eight ``cfloat`` results into one beat of the result link.
The formats ``cfloat`` and ``pfloat`` are those of *Lane units and number formats*.
Every rule here is exact, and ``model/apc_power_model.py`` follows it bit for bit.

Power of a result
-----------------

For a result ``x = (I + jQ) * 2^E`` the power unit keeps the upper 12 bits of each mantissa, squares them exactly and truncates the sum to a ``pfloat``::

   Ih = I >>> 16, Qh = Q >>> 16           (arithmetic shifts)
   P  = Ih*Ih + Qh*Qh                      (at most 2^23)
   power = normalize(P * 2^(2E + 32))      (10-bit mantissa, truncated)

The power is therefore truncated, not exact.
For a normalized result the cut mantissas keep at least 11 magnitude bits, so the power is within 0.02 dB of ``|x|^2``, which is far below the resolution the filter needs.
The ``cfloat`` zero gives the ``pfloat`` zero, and every other result gives a power with an exponent between -233 and 300, inside the ``pfloat`` range.

Floor
-----

``FLOOR`` holds an unsigned mantissa in bits 15:0 and a signed exponent in bits 23:16.
The power unit uses it as the ``pfloat`` ``F = normalize(mantissa * 2^exponent)``, truncated like every other power.
Each power is replaced by ``max(power, F)`` before it is encoded, and the encoding below never stores a value under ``F``.
Every decoded power of a pass is therefore at least ``F``, and no cell can be locked at zero unless ``FLOOR`` is zero.
When ``FLOOR`` is zero, a zero power stores and decodes as zero.

Power row
---------

A row holds cells ``4r`` to ``4r+3``.
Bits 63:56 hold the row exponent ``R`` as a signed byte.
Cell ``4r+j`` has the 14-bit field in bits ``14j+13:14j``, a shift ``s`` in its upper 4 bits and a mantissa ``m`` in its lower 10 bits, and stands for ``m * 2^(R - s)``.

Encoding
   The four floored powers ``(M_j, E_j)`` are encoded together:

   1. ``R`` is the largest ``E_j``, limited to -128 to 127.
   2. The floor code is the smallest mantissa ``c`` with ``c * 2^(R - 15)`` at or above ``F``, that is ``c = ceil(F * 2^(15 - R))``, limited to 1,023.
   3. Each cell gets its field from ``d = R - E_j``:

      ===================  =========  ========================================
      case                 ``s``      ``m``
      ===================  =========  ========================================
      ``d < 0``            0          1,023 (saturated, only when ``E_j > 127``)
      ``0 <= d <= 15``     ``d``      ``M_j``, exact
      ``d > 15``           15         ``max(M_j >> (d - 15), c)``, truncated
      ===================  =========  ========================================

   A power that is too small for the row's range thus stores as the smallest code at or above the floor, and as zero only when the floor is zero.

Decoding
   A field decodes to ``normalize(m * 2^(R - s))``, which is exact because ``m`` has at most 10 bits.
   ``m = 0`` decodes to the ``pfloat`` zero.

Every cell within 15 octaves (45.2 dB) of the row's largest keeps its full 10-bit mantissa.
Below that the mantissa loses one bit for each further octave, down to one bit at 24 octaves (about 72 dB).

Neighbouring cells 50 dB apart
   Take a storm core in cell 4 and an echo 50 dB weaker in cell 5, which share row 1.
   50 dB is 16.6 octaves, so the echo has ``d = 16`` or 17 and stores with ``s = 15`` and a mantissa of 167 to 335, depending on the core's own mantissa.
   It keeps 8 to 9 significant bits, an error of at most 0.03 dB.
   With four 14-bit mantissas under one row exponent, as first planned, the same echo would need a mantissa of ``2^14 * 10^-5 = 0.16`` and would store as zero, because 14 bits reach only 42.1 dB below the row's largest cell.
   ``python3 model/apc_power_model_test.py`` checks this case, and also checks that the 14-bit format fails it.

Result beat
-----------

A beat carries results ``8b`` to ``8b+7`` with one exponent.
Each result is ``(I + jQ) * 2^(result_exp - 32)``, with 16-bit two's complement ``I`` and ``Q`` and a 6-bit unsigned ``result_exp``.
For ``cfloat`` inputs ``(I_k, Q_k, E_k)`` the packer computes:

1. ``e = max(E_k) + 12``, limited to -32 to 31, and ``result_exp = e + 32``.
   The 12 moves a normalized 28-bit mantissa to 16 bits.
2. For each result the shift ``t = e - E_k`` and the 16-bit mantissas ``I_k * 2^-t`` and ``Q_k * 2^-t``.
   A right shift is arithmetic and truncates toward minus infinity, so a small negative mantissa can become -1.
   A value that does not fit in 16 bits saturates to 32,767 or -32,768 with its sign.

Saturation happens only at the ends of the exponent range.
When the largest ``E_k`` is above 19 the exponent stops at 63 and the largest results saturate.
When it is below -44 the exponent stops at 0 and the results lose their low bits, and a beat of eight zeros has ``result_exp = 0``.
Inside a beat a result keeps ``15 - (E_max - E_k)`` magnitude bits, so results 90 dB below the largest of their beat read as zero or -1.

Power unit ports
----------------

``apc_power`` connects to the two power SRAMs through ``apc_sram_256x64``, whose read data follows a read by two cycles.

================= ========= ===== ===================================================================
port              direction width meaning
================= ========= ===== ===================================================================
``pass_start``    in        1     starts a pass. ``pass_kind`` and ``power_wr_sel`` are taken here
``pass_kind``     in        2     results of kinds 0 and 1 are written, kind 2 writes nothing
``floor``         in        32    the pulse's ``FLOOR`` word, held through the pulse
``power_wr_sel``  in        1     SRAM that the pass writes (0 for P0, 1 for P1)
``power_rd_sel``  in        1     SRAM that ``power_rd`` reads, taken with each read
``x_valid``       in        1     one result, at most one a cycle
``x_cell``        in        10    its cell. The four cells of a row arrive in order, ``4r+3`` last
``x_value``       in        64    the result as a ``cfloat``
``power_rd``      in        1     read row ``power_row``
``power_row``     in        8     row to read
``power_cells``   out       80    the four decoded ``pfloat`` values, three cycles after ``power_rd``
``power0_*``      out, in   1-64  ``ce``, ``we``, ``addr``, ``wdata`` to P0 and ``rdata`` from it
``power1_*``      out, in   1-64  the same for P1
================= ========= ===== ===================================================================

A result in cycle ``t`` for cell ``4r+3`` has its row written to the SRAM at the end of cycle ``t+6``, and a read of that row must be issued in cycle ``t+7`` or later.
In a short pulse the next pass's builder reads the last row while it primes, so the sequencer must leave at least seven cycles between the last result of a pass and the first power read of the next.

The read side drives the SRAM's ``ce`` and ``addr`` straight from ``power_rd`` and ``power_row``, so the read register holds the row two cycles later and the decoded row is registered in the third.
``power_cells`` keeps its value until the next read has been decoded.
A pass never reads the SRAM that it writes. If both meet on one SRAM in a cycle, the write is performed and the read is lost, which an assertion reports in simulation.

Result packer ports
-------------------

``apc_result_pack`` takes the results of pass 2 one at a time, in cell order, and holds eight of them.
It follows the largest exponent as they arrive, and after the eighth it converts one result a cycle into its output register.
The beat is offered eleven cycles after its eighth result if the output register is free, and held until it is taken.
Meanwhile the next eight results can arrive, at most one a cycle.
``in_ready`` is low only while eight results wait for the output register, so the sequencer must hold its results (``x_hold``) when the result link stalls.

================= ========= ===== ===================================================================
port              direction width meaning
================= ========= ===== ===================================================================
``in_valid``      in        1     a result is offered
``in_ready``      out       1     an offered result is taken at this edge. It never depends on ``in_valid``
``in_value``      in        64    the result as a ``cfloat``
``out_valid``     out       1     a beat is offered, from a register
``out_ready``     in        1     an offered beat is taken at this edge
``out_exp``       out       6     ``result_exp``, from a register
``out_data``      out       256   ``result_data``, result ``k`` in bits ``32k+31:32k`` as ``{Q, I}``
================= ========= ===== ===================================================================

While ``out_valid`` is high and ``out_ready`` low, ``out_exp`` and ``out_data`` stay unchanged, so they can drive the lane's result pins directly.
The packer counts results modulo eight and has no pass input, which is enough because every pulse has a multiple of eight cells.

The unit tests of both modules compare them with the model in Verilator (``tests/unit/power/run.sh``).
