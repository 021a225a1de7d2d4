credit-1: credit return from the RX FIFO pop
============================================

The bench measures the credit return at the ports: from the sample of the flit that releases a one-flit DOORBELL to the first transmitted flit that carries its credit. That gave 10.8 link cycles in every run so far (signoff-1), against the requirement's 10, but it includes the receive path (input register, aligner, hold-back and the RX FIFO crossing), while the requirement counts from the RX FIFO pop.

``make credit-probe``, added with this record on top of d657e1a, builds the bench with ``CREDIT_PROBE`` defined, which takes the time of each DOORBELL's pop from inside the RTL (``u_rx_dispatch.inbound_valid``, one core cycle after the pop), and runs the workload test in Verilator with the project's own models of the four kit cells that the RTL instantiates. The run printed:

.. code-block:: text

   PROBE credit_return_from_pop_link_cycles 3.9
   FIGURE credit_return_link_cycles 10.8

The port figure equals the bench's, so the build reproduces signoff's workload run. The worst of eight probes is 3.9 link cycles from the pop, within 10. ``make credit-probe-bad`` builds the same run with ``tests/cases/credit_late_pop.sv``, a dispatcher that reports each pop to the credit counter eight core cycles late, and the probe then fails at 10.9 link cycles. Each run took about 3 minutes. The probe runs on the RTL only, since the netlists do not keep the dispatcher's signal names.
