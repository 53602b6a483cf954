r03: the track update's averaging path
======================================

After the lane's selects were copied (commit c0472cb), placement ended at -0.553 ns (TNS -3.534 ns)
on clk_core. The worst path ran inside the track update, from the old track word through the
difference, the variable shift and the add into the write register::

  u_track.old_c[24]  ->  ... 7 full adders (0.75 to 0.99 ns each) ...  ->  u_track.write_data[31]
  data arrival 12.178 ns, required 11.625 ns, slack -0.553 ns

The track update has no latency target, and its port 0 is read and written on alternate cycles, so
the fix was two more register stages (commit d2f55bc): the derotation products apart from their sums,
and the difference and correlation products apart from the average and the correlation sums. The
write now follows its read by five cycles and still falls between two reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit c0472cb
     - Commit d2f55bc
   * - clk_core WNS after placement repair
     - -0.553 ns
     - +0.252 ns
   * - clk_core TNS
     - -3.534 ns
     - 0
   * - clk_fft WNS
     - +7.207 ns
     - +6.238 ns
   * - Synthesized cells
     - 37,582
     - 39,311

The bench and the equivalence check passed on the new RTL.
