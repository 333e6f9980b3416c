Reset fixes in the framer and the target
========================================

Two defects of the frozen RTL showed with legal input. Both came from logic that read, in the first cycles
after a reset, a value that the reset had not cleared or had changed before its qualifier told the reader.
The RTL change is commit cde332a.

Framer start after a reset
--------------------------

``frm_framer`` kept the last valid word's FAS bytes (``last_first``, ``last_second``) and per-offset matches
(``last_inside``) without a reset. On the first valid word after a reset the search took its candidate
from those flops, so a power-up value, or a FAS word from before a lane reset, gave a phantom candidate.
The framer followed it for a frame and ignored the true FAS of that frame. With exactly two good frames
after a power-up from all ones, the slice never went in frame. The three registers are now cleared with
the lane reset.

The project's four-state reset check did not see it, because Icarus takes the else branch of
``if (search && found)`` when ``found`` is unknown. ``tests/reset_xsim.sh`` now also synthesizes the lane
partition to generic gates, with flop enables and synchronous resets unmapped into muxes, and simulates
it from unknown state with the same bench (commit b926492). Both runs used the same script:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - lane as generic gates
   * - reset-xsim-1
     - 8675d18
     - ``FAIL 352.134 ns: wr_mfas bit 0 is x after the power-up reset``
   * - reset-xsim-2
     - cde332a
     - every control output known in 18,321 samples, ``wr_data`` known in 1,917 valid samples

The other nine results passed in both runs, the new bad input (the gates without ``rst_lane_n``) included.
The script took 3 min 3 s.

Testbench runs
--------------

Two existing runs were extended (commit c612a31), since the bench is at its twelve runs. ``reset_all`` starts
with a frame search from the power-up state, with frames n and n+1 good and the next four errored. ``reset_lane``
repeats that search after a minimum lane reset that starts with the last slice's FAS word, and then sweeps 23
minimum lane resets in half-lane-cycle steps across the release (next section). Each was built with Verilator
and the sign-off command's flags on the RTL of 8675d18 and of cde332a (bench-reset-1 and bench-reset-2):

.. list-table::
   :header-rows: 1

   * - check
     - 8675d18
     - cde332a
   * - search after the lane reset
     - ``BENCH FAIL 23614.908 ns: STATUS of slice 5 reads 00000 after the FAS of MFAS 47, in frame expected``, from
       zeros, all ones and random starts
     - passes
   * - search from power-up
     - fails from 12 of 12 random starts (``STATUS of slice 4 reads 00000 after the FAS of MFAS 8, in frame
       expected``); passes from zeros and from all ones, since the RTL's reset synchronizers start released and
       the framer clears its history on an all-ones word without FAS before the reset arrives
     - passes from zeros, all ones and 12 random starts
   * - sweep across the release
     - fails at 2 of 23 points: ``first ODU word after a lane reset at the release: MFAS 91, fs ff, mfs ff, target 91``
     - passes at every point

The twelve runs simulate 302.7 us, against 157.6 us before, most of it the sweep (5.8 us a point). The fault
window is one core cycle wide at the port, and the core's phase against the lane edges differs at every point,
so whether a point meets it is a matter of that phase. A sweep in whole lane cycles (13 points) missed it on the
old RTL, and the half-cycle sweep is kept.

Target under a lane reset
-------------------------

``frm_release`` loads its multiframe count from the lane-domain target when the release starts, qualified
only by the eight synchronized align flags. A lane reset dropped the flags and cleared the target in the same
lane cycle, while the core could still start a release on flags that its synchronizers showed high for up to
three core cycles. The count then took the cleared target, and word 0 of MFAS 109 left the port with
``odu_mfs`` all ones. ``frm_align_ctrl`` now clears the target 8 lane cycles after the reset starts (7.1 ns
in FUNC800, 8.9 ns in FUNC600, against at most 3 ns for the flags' fall to reach the release), and captures
no target until 8 lane cycles after the reset ends.

The FAS position crosses into the ring domain under the same kind of qualifier: the ring copies it one ring
cycle after its synchronized in-frame bit rises, and a lane reset cleared it in the cycle that dropped in
frame. It is now loaded only in the cycle in which in frame rises and has no reset.

Global placement of the changed lane
------------------------------------

The lane's global placement diverged on the new netlist at the flow's default step bound::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The RTL of 8675d18 still converged on the same machine with the same flow (overflow 0.099 at iteration 581,
HPWL 97,481 um), so the change of a few flops had tipped it. With ``-max_phi_coef 1.03`` (commit 327a0ff) the
new lane converges at iteration 578 with HPWL 94,757 um, and placement reads +141.7 ps of FUNC800 setup on
ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - step bound
     - result
   * - lane-place-div-1
     - cde332a
     - 1.05 (default)
     - GPL-0307 at iteration 500, overflow 0.32
   * - lane-place-div-2
     - 8675d18
     - 1.05 (default)
     - converged, iteration 581, HPWL 97,481 um
   * - lane-place-div-3
     - 327a0ff
     - 1.03
     - converged, iteration 578, HPWL 94,757 um

Layout and sign-off
-------------------

Both levels were laid out again from a clean clone of 327a0ff and signed off with ``--release`` as release
1.2 (``release12.rst``): SIGNOFF PASS on the partition with 29 checks and on the top with 31. The sign-off
bench, gate-level simulation and mutants ran the extended testbench on the RTL and on both netlists.
