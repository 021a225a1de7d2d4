mutants-1: the bench failed on the RTL as Yosys reads it
========================================================

The first mutants run (``signoff run signoff/sabie_c2c.toml --only mutants``, commit 6fdeb15; fixed in c10986b) stopped before drawing any mutant, because the unmutated design already failed the workload run once Yosys had read and written it:

.. code-block:: text

   error run: with no mutant on, run test=workload of sabie_c2c_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL at 4061.00 ns: WRITE packet at the far die does not match: key=000004048c000041
   mask=0000000000000000 ... expected mask=00000000c0000000 ...

Eleven of the twelve runs failed the same way. Traces of the RTL and of the Yosys-read design first differed at 4040 ns, in the burst splitter's byte mask alone; the clock-gated data slots matched. The mask was written with a variable part-select, ``write_packet_mask[16*write_beat[1:0] +: 16] <= w_strb``. Yosys writes it back as a part-select with a negative base, and Verilator takes a negative base as zero, so every strobe landed in lane 0. Icarus gives the intended result on the same text.

The splitter now keeps one strobe register per slot, loaded under the same slot enable as the slot's data. The hardware is unchanged in behaviour. Afterwards:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench on the RTL
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - bench on the Yosys-read RTL
     - 1 of 12 runs pass
     - 12 of 12 runs pass
   * - mutants, all modules
     - not drawn
     - 26 of 30 caught
   * - mutants, control logic
     - not drawn
     - 18 of 20 caught

The six survivors were two in the link-clock OCC (never exercised, since every run holds ``test_mode`` low), two in the aligner's lock and restart logic, one in the link state and one clock pin of an inbound mailbox entry. Gate-level simulation of the synthesized netlist from before the fix passed all twelve runs from three random starts and from all ones.

A second round of tests answered the survivors (commit after c10986b): a test-mode phase in the reset_link run checks that ``phy_tx_data`` moves only on ``scan_clk`` in shift and exactly once (two link_clk pulses) in capture, a monitor holds the transmitter to 16 locked TRAIN flits after each link down, and the training run sends six-flit TRAIN groups and marker bytes inside read data. The mutants run then caught 29 of 30 and 20 of 20. The one survivor inverts the clock pin of one inbound mailbox entry's gate, which writes the same registered data half a cycle early into an entry that no read can see until the next cycle, so no port shows it.
