Mutants at both levels
======================

``signoff run ... --only mutants`` on the bench of commit 5ce3537, at the top (394 s) and at the partition (235 s). Both
levels pass their bars (26 of 30 over all modules, 14 of 20 in control logic). The first draws left six survivors at the
top and four at the partition. Four of them now fail the bench.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - now
   * - top 16
     - ``cede_spacing`` counts down by two, so the read port cedes more often than one cycle in eight
     - caught by ``backpressure``: a 9,600-byte packet read while its writer is full must have at most one gap in eight
   * - top 104
     - ``u_chan1`` writer loads its spare descriptor in every cycle
     - caught by ``backpressure``: every writer is filled by a long packet and tiny frames, and the counters are read
   * - top 24
     - ``u_chan7`` committed line pointer resets with bit 7 clear
     - caught by ``reset_each``: each channel's next line and free pointer must survive an rx reset of every channel
   * - partition 13
     - the ring node ignores ``done`` on a passing message
     - caught by ``ring``: a message with ``done`` set goes round every node unchanged

The remaining survivors change nothing that the interface defines at the ports, for these reasons.

* Top 6: a clock-gate enable of one level-1 register of read-tree slice 6 is held on. The register then loads zeros,
  which the next level masks with its own registered valid. It costs power only.
* Top 96 and partition 21: a node's ``out_node`` or ``out_data`` while it holds a message. The node sends with
  ``valid`` low then, and the fields are undefined while ``valid`` is low.
* Top 102: a partition's register side leaves its down state two cycles sooner after a core reset. The shortest core
  reset still keeps it down for two ring edges, and a repeated read of a read-only register has no effect.
* Partition 94: the node's held address is written in idle cycles too, but it is read only while a message is held,
  and the last write before that is the capture.
* Partition 11: the rx clock multiplexer stuck in scan mode. No run drives ``scan_mode``, since the bench covers mode
  ``func`` only. This is a gap of the bench: the scan shift simulation of the flow is the place that exercises it, and it
  is not written yet.

Mutants after the seventh pass's mends
--------------------------------------

``signoff run ... --only lock,design,bench,mutants,coverage`` on commit 02636a9 passed at the top (494 s) and at the
partition (296 s). The top's survivors are 6, 96 and 102 as above. The partition's were 11, 21 and 96: 21 is the
``out_data`` case above and 96 is the held address written in idle cycles (94 above). Survivor 11 was new: the
no-push term of ``desc_down`` stuck at 1, which the receive-reset sweep of ``reset_each`` did not reach with its 2 ns
steps. The sweep now steps 0.5 ns over the cycles of the push, the mutant by hand fails ``reset_each``, and the same
run on commit 519d1b0 passed at the partition (296 s) with survivors 21 and 96 only.

Mutants after the dropped-frame mend
------------------------------------

``signoff run ... --only lock,design,bench,mutants,coverage`` on commit 7c96bff (the RTL of the dropped-frame mend,
a8350b0, with the bench's new ``overflow`` step) passed at the partition (858 s for mutants, 29 of 30 caught over all
modules, 19 of 20 in control logic) and at the top (1,111 s for mutants). The draws changed with the RTL, and every
survivor falls in a class above. At the partition, 24 is ``out_data`` while the node holds a message (21 above) and 95
the held address written in idle cycles (94 above). At the top, 6 is the read tree's clock-gate enable (6 above), 96 a
node's ``out_node`` while it holds a message (96 above), and 101 a partition's register side that leaves its down state
sooner after a core reset (102 above). The partition's draw put three mutants into the new discard logic, all caught:
2 (``retire`` inverted in ``discard_head``, by ``overflow``), 18 (``spare_kept`` inverted as the head's address select)
and 103 (the staging register's next state stuck at 1, both by ``workload``).
