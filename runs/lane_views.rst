Lane views against flat timing
==============================

Flat timing (flat-2) read FUNC800 setup at SS of -17.3 ps from the port ``scan_in[1]`` into the scan
input of ``u_lane0/wr_data[68]``, where the top with the lane's views read +31.4 ps, as sign-off reads
it. We read both paths on the layouts of lane-route-1 and top-route-7 and rewrote the views from the
same lane database. Neither level was rebuilt.

Cause
-----

The views were written in a session without driving cells, so every lane port had an ideal edge, and
``write_timing_model`` sets the SDC's derates aside. Three faults followed:

- The lane clock reaches the partitions' pins at 59 to 93 ps at SS through the top's trunk. At an ideal
  edge the mux's first inverter is about 20 ps faster, so the view's insertion delay was 21 ps short
  (328.0 ps against 349.5 ps at SS), and the top's lane tree was balanced to that figure.
- The check arcs carried nominal delays. The top derates the view's delay arcs as its own cells, but
  not its check arcs. The setup arc of ``scan_in[1]`` read -193.4 ps, and reads -180.6 ps with derated
  delays at the pins' real transitions: 23 ps of OCV less 8 ps that the ideal edges had cost.
- A view has one clock-to-output table per arc, from the latest arrival. The top's hold on the write
  ports read it as the early path, 14 to 23 ps better than flat at FF.

The 48.7 ps between the two readings of ``scan_in[1]`` split into 13 ps of the check arc and 36 ps of
the port budget's reference. Flat, the budget counts from the mean lane clock arrival over both levels,
and with views from the top's own flops, which sit 18 ps ahead of the partitions' at SS because of the
short latency above. The reference register's late arrival differs by 33 ps.

Fix
---

- ``flow/abstract.tcl`` gives the view session the transitions that the top presents at
  the partitions' pins (mean of the four partitions in top-route-7, per corner), still without driving
  cells.
- ``flow/abstract.tcl`` writes the nominal model, then two more with annotated delays: one derated early
  and late, whose setup and hold groups replace the nominal ones, and one with the early delays alone,
  whose clock-to-output groups stand beside the late ones. Both of each pair carry a condition that
  holds in every mode, because OpenSTA keeps only one of two unconditional arcs.

Results
-------

Worst slack in ps from ``scripts/view_compare.sh`` on the layouts of lane-route-1 and top-route-7, FUNC800 (the full table is
``runs/view_compare.rst``). Flat does not depend on the views.

.. list-table::
   :header-rows: 1

   * - figure
     - flat
     - old views
     - new views
   * - ``scan_in[1]`` setup at SS
     - -17.3
     - +31.4
     - +18.6
   * - ``scan_in[1]`` hold at FF
     - +23.3
     - +36.8
     - +20.5
   * - line bus hold at FF
     - +9.5
     - +25.1
     - +5.5
   * - buffer writes hold at FF
     - +13.5
     - +27.1
     - +22.5
   * - CK_LF insertion at the partitions' flops, SS
     - 476.9
     - 456.4
     - 477.9

With the old views 57 gaps over 5 ps fail the comparison. With the new ones the insertion delays are
within 1 ps of flat, the hold checks on the partitions' inputs within 6 ps except the ring hop into
``u_lane3`` (10.5 ps, from its pin transition), and the large setup gaps that remain come from the port
budget reference. Each remaining gap is listed with its cause in ``scripts/view_compare_gaps.txt``. They close only when the top's tree is built again to the new latency, which was
not run.

Ring tree and ``scan_out[19]``
------------------------------

Flat, function-mode hold at FF reads -2.6 ps at ``scan_out[19]``, the end of chain 19 on the top's ring
tree. The top's ring flops sit at 107.3 ps at FF and the partitions' at 206.4 ps (189.2 and 365.7 ps at
SS), and the CK_RING budget counts from the mean over both levels, 193.8 ps, where 768 of the 880 ring
flops are the partitions'. The top's lane tree is balanced to the partitions and its ring tree is not.
The clock script now balances the ring tree as it does the lane tree. As a check in flat OpenSTA we
added 99 ps to the top's ring select buffer at FF: ``scan_out[19]`` hold reads +91.5 ps, the top's ring
hops into the partitions +86.2 ps (from +37.7), and the worst hold in FUNC800 is +3.9 ps inside a
partition. With 176 ps added at SS, the worst ring setup stays above 1.9 ns. The top was not rebuilt, so
the balance step itself has not run.
