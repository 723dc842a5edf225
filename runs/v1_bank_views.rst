V1: bank timing views against flat timing
=========================================

Flat timing of T2 on the R5 bank read -100.8 ps of setup at SS from ``u_bank2/ans_valid_reg`` into the answer buffers, while the top's sign-off, which reads the bank through its Liberty view, passed it.
Timed with the top netlist and that view, the path had 46.9 ps.
The routed bank's views were written after ``extract_parasitics``, which fills the database but gives the timer no wires.
In a copy of the view session, ``report_parasitic_annotation`` found 26,778 drivers unannotated after ``extract_parasitics`` and 390 after ``read_spef``.
Each arc of the T2 views was therefore measured with pin capacitances alone:

.. code-block:: text

   ccu_bank_ss.lib of T2    max_clock_tree_path 193.2 ps   clk to ans_valid 273.4 ps (1.44 fF)
   with the final SPEF      max_clock_tree_path 261.5 ps   clk to ans_valid 400.0 ps (1.44 fF, 100 ps clock slew)
   flat, bank pin to the latest sink before derate            259.5 to 266.7 ps

Three effects remained once the SPEF was read:

- The view had no driving cell on ``clk``, so it was measured from a bare edge.
  The top's tree brings about 100 ps of slew (``u_bank2``, ``u_bank3``) and 170 ps (``u_bank0``, ``u_bank1``) to the bank clock pins at SS, and the bank's first delay buffer turns that into 19 and 26 ps more clock-to-output.
  With the new view the clock reaches the ``u_bank2`` pin at 241.9 ps (231.5 ps with the T2 view, whose pin load left out the bank's clock wire), against 243.6 ps at the first cell behind the pin in flat timing.
- ``write_timing_model`` sets the derates aside, and the top applies none to a model's check arcs, while flat timing derates the bank's clock and data paths behind each input (``fill_data[51]`` setup at 100 ps of clock and data slew: -48.6 ps without derate, about -30 ps with it).
- The broadcast nets reach the banks' input buffers with up to 1,129 ps of slew in flat timing (``u_bank1/fill_data[51]``), which a single setup value can't follow.
  With the SPEF and the clock slew alone, setup on the bank inputs still read 73 to 151 ps optimistic.

The fast view also took the latest clock-to-output, which read hold 3 to 11 ps optimistic on outputs fed from several registers.

The views are now written from ``build/ccu_bank/final.spef``, from constraints without driving cells or port budgets.
Clock-to-output is a table over five clock slews (20 to 200 ps) and the output load.
Setup and hold on every input are tables over five clock slews and five data slews (10 to 800 ps), read from derated slacks of a virtual clock that launches each input at 0 ps.
The fast view moves each clock-to-output table to the earliest arrival, since that corner binds hold.
The clock tree path stays a single value, taken at 100 ps of clock slew, for the top's tree builder.

Both sides were timed in sta on the T2 top (``ccu_top_func.sdc``, propagated clocks, top SPEF), flat with the R5 bank netlist and SPEF in each bank, and with the bank's Liberty view.
Each row is the worst slack through one bank pin, read at the top register's pin for an output and at the bank's input buffers or the view's pin for an input.
The twenty rows of each table are the twenty worst pins of flat timing, and a positive difference (view less flat) means the view is optimistic.

.. list-table:: Setup at SS, the twenty worst boundary paths (ps)
   :header-rows: 1
   :widths: 14 34 34 7 7 7 7 7

   * - Bank pin
     - Startpoint
     - Endpoint
     - Flat
     - T2 view
     - Difference
     - New view
     - Difference
   * - ``u_bank2/ans_valid``
     - ``u_bank2/ans_valid_reg``
     - ``u_answer_merge.g_bank[3].u_buffer.store[66]_reg``
     - -100.8
     - 46.9
     - +147.7
     - -101.2
     - -0.4
   * - ``u_bank3/ans_valid``
     - ``u_bank3/ans_valid_reg``
     - ``u_answer_merge.g_bank[2].u_buffer.store[53]_reg``
     - 3.5
     - 151.9
     - +148.4
     - 3.5
     - 0.0
   * - ``u_bank1/ans_valid``
     - ``u_bank1/ans_valid_reg``
     - ``u_answer_merge.g_bank[3].u_buffer.store[66]_reg``
     - 11.1
     - 203.1
     - +192.0
     - 12.7
     - +1.6
   * - ``u_bank0/ans_valid``
     - ``u_bank0/ans_valid_reg``
     - ``u_answer_merge.g_bank[3].u_buffer.store[66]_reg``
     - 29.2
     - 223.2
     - +194.0
     - 32.0
     - +2.8
   * - ``u_bank0/msg_valid``
     - ``u_bank0/msg_valid_reg``
     - ``u_msg_arbiter.g_bank[0].u_buffer.g_entry[2].u_gate.u_icg``
     - 41.1
     - 188.8
     - +147.8
     - 39.8
     - -1.2
   * - ``u_bank1/msg_valid``
     - ``u_bank1/msg_valid_reg``
     - ``u_msg_arbiter.g_bank[1].u_buffer.g_entry[3].u_gate.u_icg``
     - 76.3
     - 223.5
     - +147.2
     - 73.1
     - -3.3
   * - ``u_bank0/msg_victim``
     - ``u_bank0/msg_victim_reg``
     - ``u_msg_arbiter.g_bank[0].u_buffer.g_entry[1].data_q[15]_reg``
     - 78.9
     - 226.5
     - +147.6
     - 80.7
     - +1.8
   * - ``u_bank1/fill_data[51]``
     - ``fill_data[51]_reg``
     - ``u_bank1/u_fill_buf.store[121]_reg``
     - 258.5
     - 617.9
     - +359.4
     - 262.8
     - +4.4
   * - ``u_bank1/fill_data[52]``
     - ``fill_data[52]_reg``
     - ``u_bank1/u_fill_buf.store[122]_reg``
     - 261.1
     - 601.9
     - +340.8
     - 264.8
     - +3.7
   * - ``u_bank0/fill_data[51]``
     - ``fill_data[51]_reg``
     - ``u_bank0/u_fill_buf.store[121]_reg``
     - 262.5
     - 618.7
     - +356.3
     - 266.9
     - +4.4
   * - ``u_bank0/fill_data[52]``
     - ``fill_data[52]_reg``
     - ``u_bank0/u_fill_buf.store[122]_reg``
     - 263.9
     - 602.6
     - +338.7
     - 267.7
     - +3.8
   * - ``u_bank1/fill_data[28]``
     - ``fill_data[28]_reg``
     - ``u_bank1/u_fill_buf.store[98]_reg``
     - 269.8
     - 646.0
     - +376.2
     - 272.3
     - +2.5
   * - ``u_bank0/fill_data[28]``
     - ``fill_data[28]_reg``
     - ``u_bank0/u_fill_buf.store[98]_reg``
     - 271.0
     - 646.5
     - +375.5
     - 273.6
     - +2.6
   * - ``u_bank1/fill_data[3]``
     - ``fill_data[3]_reg``
     - ``u_bank1/u_fill_buf.store[73]_reg``
     - 285.8
     - 588.1
     - +302.3
     - 289.2
     - +3.4
   * - ``u_bank0/fill_data[3]``
     - ``fill_data[3]_reg``
     - ``u_bank0/u_fill_buf.store[73]_reg``
     - 286.9
     - 588.6
     - +301.8
     - 290.4
     - +3.5
   * - ``u_bank3/op_chk_demand[12]``
     - ``op_chk_demand[12]_reg``
     - ``u_bank3/chk_word_q[24]_reg``
     - 287.9
     - 579.9
     - +292.0
     - 288.8
     - +1.0
   * - ``u_bank2/op_chk_demand[12]``
     - ``op_chk_demand[12]_reg``
     - ``u_bank2/chk_word_q[24]_reg``
     - 289.2
     - 579.8
     - +290.6
     - 290.0
     - +0.8
   * - ``u_bank2/op_chk_tag[6]``
     - ``op_chk_tag[6]_reg``
     - ``u_bank2/chk_word_q[36]_reg``
     - 290.2
     - 596.6
     - +306.4
     - 288.5
     - -1.7
   * - ``u_bank3/op_chk_tag[6]``
     - ``op_chk_tag[6]_reg``
     - ``u_bank3/chk_word_q[36]_reg``
     - 293.3
     - 597.2
     - +303.9
     - 291.6
     - -1.6
   * - ``u_bank1/fill_data[45]``
     - ``fill_data[45]_reg``
     - ``u_bank1/u_fill_buf.store[115]_reg``
     - 302.6
     - 600.8
     - +298.2
     - 306.5
     - +3.9

.. list-table:: Hold at FF, the twenty worst boundary paths (ps)
   :header-rows: 1
   :widths: 14 34 34 7 7 7 7 7

   * - Bank pin
     - Startpoint
     - Endpoint
     - Flat
     - T2 view
     - Difference
     - New view
     - Difference
   * - ``u_bank0/op_ret_set[0]``
     - ``op_ret_set[0]_reg``
     - ``u_bank0/ret_word_q[45]_reg``
     - 48.0
     - 77.9
     - +29.9
     - 48.4
     - +0.4
   * - ``u_bank1/op_ret_set[0]``
     - ``op_ret_set[7]_reg``
     - ``u_bank1/ret_word_q[45]_reg``
     - 58.2
     - 86.2
     - +28.0
     - 58.3
     - +0.1
   * - ``u_bank2/clean_busy``
     - ``u_bank2/clean_busy_reg``
     - ``u_clean_ctrl.bank_busy_q[2]_reg``
     - 62.9
     - 13.8
     - -49.1
     - 64.6
     - +1.7
   * - ``u_bank3/clean_busy``
     - ``u_bank3/clean_busy_reg``
     - ``u_clean_ctrl.bank_busy_q[3]_reg``
     - 63.7
     - 14.1
     - -49.6
     - 65.4
     - +1.7
   * - ``u_bank2/msg_tag[6]``
     - ``u_bank2/msg_tag[6]_reg``
     - ``u_msg_arbiter.g_bank[2].u_buffer.g_entry[3].data_q[70]_reg``
     - 65.4
     - 14.7
     - -50.7
     - 66.2
     - +0.7
   * - ``u_bank1/op_ret_set[4]``
     - ``op_ret_set[11]_reg``
     - ``u_bank1/ret_word_q[49]_reg``
     - 65.6
     - 83.3
     - +17.7
     - 65.2
     - -0.4
   * - ``u_bank3/msg_set[5]``
     - ``u_bank3/msg_set[5]_reg``
     - ``u_msg_arbiter.g_bank[3].u_buffer.g_entry[7].data_q[84]_reg``
     - 66.7
     - 18.5
     - -48.2
     - 69.1
     - +2.3
   * - ``u_bank0/op_ret_tag[11]``
     - ``op_ret_tag[11]_reg``
     - ``u_bank0/ret_word_q[41]_reg``
     - 68.4
     - 94.0
     - +25.6
     - 68.3
     - -0.1
   * - ``u_bank2/msg_set[1]``
     - ``u_bank2/msg_set[1]_reg``
     - ``u_msg_arbiter.g_bank[2].u_buffer.g_entry[2].data_q[80]_reg``
     - 68.7
     - 16.4
     - -52.3
     - 68.7
     - 0.0
   * - ``u_bank0/op_ret_credit[15]``
     - ``op_ret_credit[15]_reg``
     - ``u_bank0/ret_word_q[27]_reg``
     - 68.9
     - 90.7
     - +21.8
     - 68.6
     - -0.3
   * - ``u_bank3/msg_tag[6]``
     - ``u_bank3/msg_tag[6]_reg``
     - ``u_msg_arbiter.g_bank[3].u_buffer.g_entry[7].data_q[70]_reg``
     - 69.1
     - 17.4
     - -51.7
     - 69.6
     - +0.5
   * - ``u_bank2/msg_set[5]``
     - ``u_bank2/msg_set[5]_reg``
     - ``u_msg_arbiter.g_bank[2].u_buffer.g_entry[3].data_q[84]_reg``
     - 69.3
     - 21.4
     - -47.9
     - 71.4
     - +2.1
   * - ``u_bank0/op_ret_credit[4]``
     - ``op_ret_credit[4]_reg``
     - ``u_bank0/ret_word_q[16]_reg``
     - 70.6
     - 97.3
     - +26.7
     - 71.0
     - +0.4
   * - ``u_bank0/op_ret_credit[5]``
     - ``op_ret_credit[5]_reg``
     - ``u_bank0/ret_word_q[17]_reg``
     - 72.3
     - 90.9
     - +18.5
     - 72.5
     - +0.1
   * - ``u_bank1/clean_busy``
     - ``u_bank1/clean_busy_reg``
     - ``u_clean_ctrl.bank_busy_q[1]_reg``
     - 73.0
     - 18.2
     - -54.8
     - 76.0
     - +3.0
   * - ``u_bank1/op_chk_ctag[1]``
     - ``op_chk_ctag[1]_reg``
     - ``u_bank1/chk_word_q[1]_reg``
     - 73.7
     - 98.9
     - +25.2
     - 73.8
     - +0.1
   * - ``u_bank0/clean_busy``
     - ``u_bank0/clean_busy_reg``
     - ``u_clean_ctrl.bank_busy_q[0]_reg``
     - 73.9
     - 18.7
     - -55.2
     - 77.0
     - +3.1
   * - ``u_bank0/op_chk_valid``
     - ``op_chk_valid[0]_reg``
     - ``u_bank0/chk_valid_q_reg``
     - 74.1
     - 74.3
     - +0.2
     - 73.8
     - -0.3
   * - ``u_bank0/op_ret_tag[4]``
     - ``op_ret_tag[4]_reg``
     - ``u_bank0/ret_word_q[34]_reg``
     - 75.2
     - 96.1
     - +20.9
     - 75.4
     - +0.2
   * - ``u_bank3/msg_set[1]``
     - ``u_bank3/msg_set[1]_reg``
     - ``u_msg_arbiter.g_bank[3].u_buffer.g_entry[7].data_q[80]_reg``
     - 76.3
     - 21.8
     - -54.5
     - 74.9
     - -1.4

Over the twenty worst pins of each direction and check separately, the new views stay within 4.4 ps on inputs and within 8 ps on outputs (``u_bank0/msg_data[15]`` at SS with 370 ps of slack, ``u_bank1/msg_data[44]`` at FF).
On outputs the difference sits in the arrival at the first top pin (9 ps at ``u_bank0/msg_data[15]``), where the view's table drives the top's wire in place of the bank's own output buffer.

Hold at SS was compared too.
The inputs agree within 2.5 ps, but the outputs read 16 to 21 ps optimistic, because the SS view keeps the latest clock-to-output for setup.
Flat hold on those pins is 109 ps or more at SS.

Not checked:

- The top was not built again on the new views, and sign-off was not run on them.
- The TT view was written but not compared with flat timing, and neither was setup at FF.
- The fast view's clock-to-output is the earliest, so setup at FF on bank outputs can read up to 10 ps optimistic.
- One view serves four banks, so the clock slew that each bank pin gets must stay within the table's 20 to 200 ps.

Runs T3 and T4 are the first tops built on views written this way, those of the R6 bank.
