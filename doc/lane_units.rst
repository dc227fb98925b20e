Lane units and number formats
=============================

This page fixes the formats and the signals between the units of ``apc_lane``.
Every unit's RTL and the reference model follow it bit for bit.
The top-level ports are in *Interface* (``interface.rst``).

Number formats
--------------

Samples and waveform
   Complex, 16-bit two's complement I and Q.
   A 32-bit sample word is ``{Q[15:0], I[15:0]}``.

Matrix entry (``cfloat``)
   A complex value ``(I + jQ) * 2^E`` with signed 28-bit mantissas ``I`` and ``Q`` and a signed 8-bit exponent ``E``.
   It is packed as ``{E[7:0], Q[27:0], I[27:0]}``, 64 bits.
   A normalized entry has ``max(bitlen(I), bitlen(Q)) = 27``, where ``bitlen(v)`` is the number of magnitude bits of ``v``
   (``v`` for ``v >= 0``, ``~v`` for ``v < 0``).
   Zero is ``I = Q = 0`` with ``E = -128``.
   Normalizing a wider two's complement value truncates toward minus infinity (an arithmetic right shift).
   A value whose parts are each 0 or -1 normalizes to zero.
   An exponent above 127 saturates both mantissas to the largest magnitude with their signs (``2^27 - 1`` or ``-2^27``, with ``E = 127``),
   and an exponent below -128 gives zero.
   A part that is zero stays zero.
   Real entries (the diagonal and ``D``) have ``Q = 0``.
   The solver's results ``x(l)`` use the same format.
   ``CF_MANT`` in ``rtl/apc_numerics_pkg.sv`` sets the mantissa width, and the other widths of this page follow from it.

Power (``pfloat``)
   A non-negative power ``M * 2^E`` with an unsigned 10-bit mantissa ``M`` and a signed 10-bit exponent ``E``,
   packed as ``{E[9:0], M[9:0]}``, 20 bits.
   A normalized value has ``M[9] = 1``.
   Zero is ``M = 0`` with ``E = -512``.
   This is what the power unit gives after decoding a power row.

Power row
   One 64-bit row of a power SRAM holds the powers of four consecutive cells ``4r`` to ``4r+3``:
   an 8-bit row exponent in bits 63:56, and for cell ``4r+j`` a 14-bit field in bits ``14j+13:14j``,
   made of a 4-bit right shift (bits 13:10 of the field) and a 10-bit mantissa (bits 9:0).
   The cell's power is ``mantissa * 2^(row exponent - shift)``.
   The exact encoding rules, the floor and the rounding are given in the specification's numerics section.

Configuration words
   The lane takes ten 32-bit words over ``cfg_addr`` and ``cfg_data``:

   ========  ===========  =========================================================
   address   name         contents
   ========  ===========  =========================================================
   0 to 7    ``WAVE0-7``  waveform sample ``s[k]`` as a sample word
   8         ``NOISE``    noise power ``sigma^2``: mantissa in 15:0, signed exponent in 23:16
   9         ``FLOOR``    power floor: mantissa in 15:0, signed exponent in 23:16
   10 to 15  reserved     ignored
   ========  ===========  =========================================================

Sample buffer
-------------

Bank A is SRAMs 0 and 1, bank B SRAMs 2 and 3.
Bank row ``r`` holds samples ``4r`` to ``4r+3``: the even SRAM holds ``4r`` (bits 31:0) and ``4r+1`` (bits 63:32),
the odd SRAM ``4r+2`` and ``4r+3``.
Beat ``b`` of a pulse (samples ``8b`` to ``8b+7``) is written as row ``2b`` in one cycle and row ``2b+1`` in the next.
A pulse has 1 to 128 beats, ended by ``beam_last``, so ``N`` (the pulse's cell count) is a multiple of 8 from 8 to 1,024.
Samples at or beyond ``N`` read as zero.

Every SRAM read is registered beside the SRAM: data of a read issued in cycle ``t`` is in the read register at cycle ``t+2``
and may be used from then on.

Signals between units
---------------------

All units run on ``clk`` and use ``rst_n`` synchronously.

Pass control (``apc_sequencer`` to ``apc_solver`` and ``apc_covariance``)

   =================  =====  ==========================================================================
   signal             width  meaning
   =================  =====  ==========================================================================
   ``pass_start``     1      one-cycle pulse that starts a pass
   ``pass_kind``      2      0 matched filter, 1 first adaptive pass, 2 second adaptive pass
   ``pass_cells``     11     ``N``, held through the pass
   ``wave``           256    the pulse's waveform words, held through the pulse
   ``noise``          32     the pulse's ``NOISE`` word
   ``floor``          32     the pulse's ``FLOOR`` word (to ``apc_power``)
   ``pass_done``      1      one-cycle pulse from the solver once the pass's last result has been delivered
   =================  =====  ==========================================================================

Sample reads (``apc_solver`` to ``apc_sequencer``)
   ``sample_rd`` and ``sample_row[7:0]`` read a row of the pulse's bank.
   ``sample_data[127:0]`` holds it two cycles later. The solver replaces samples at or beyond ``N`` with zero.

Power reads (``apc_covariance`` to ``apc_power``)
   ``power_rd`` and ``power_row[7:0]`` read a row of the power SRAM that the pass reads.
   ``power_cells[79:0]`` holds the four decoded ``pfloat`` values (cell ``4r+j`` in bits ``20j+19:20j``) three cycles later.
   The builder replaces cells at or beyond ``N``, and cells below 0, with zero.

Columns (``apc_covariance`` to ``apc_matrix_store``)
   ``col_init`` loads the builder's copy with ``sigma^2 I`` given as ``col_noise`` (a real ``cfloat``).
   ``col_valid`` with ``col_entry`` (eight ``cfloat``, entry ``(i,7)`` in bits ``64i+63:64i``) shifts the builder's copy
   (``C[i][j] <= C[i+1][j+1]``) and writes the new last column.
   ``col_rho`` (a ``pfloat``) is the power of the cell whose matrix this column completes, and ``col_cell`` (signed 12 bits) that cell.
   ``col_ready`` from the store allows the next column. The builder sends priming columns for cells -7 to -1 and then one column per cell.

Results (``apc_solver`` to ``apc_power`` and ``apc_sequencer``)
   ``x_valid``, ``x_cell[9:0]`` and ``x_value`` (a ``cfloat``) give one result a cycle at most, in cell order.
   While ``x_hold`` is high the solver starts no new cell. The sequencer raises it early enough to take every cell already started.
   ``zero_pivot`` is a one-cycle pulse for each pivot at or below zero.

Power writes (``apc_power``)
   In passes 0 and 1, ``apc_power`` takes every result, forms ``max(|x|^2, floor)``, packs four cells a row
   and writes the pass's write-side power SRAM. Pass 0 writes P0, pass 1 reads P0 and writes P1, pass 2 reads P1.
   ``power_wr_sel`` and ``power_rd_sel`` from the sequencer select the SRAMs.

Result beats (``apc_result_pack`` inside ``apc_sequencer``)
   In pass 2 the sequencer packs eight results into a beat with one exponent, as the specification's numerics section gives.
