=============
Astypalea-FRM
=============

Astypalea-FRM is the receive frame parser and slot re-expander of an 800G coherent DSP in ASAP7. It takes eight OTUC
slices from the FEC decoder, aligns, descrambles and rebuilds each frame, and releases all eight together to the ODU
demapper. Its documents are:

- ``specification.rst``: the design, its rates, units, map handling, release, crossings, resets, clocking, floorplan
  and budgets.
- ``interface.rst``: ports, ring packets and registers, with the outcome wherever requests meet.
- ``integration.rst``: clocks, resets, bring-up, rate switch, pins, views and what the chip must guarantee.
- ``design_review.rst``: the review findings and the cases found open since, with their fixes and covering runs.
- ``verification.rst``: the test plan.
- ``release.rst``: what release 1.0 contains, the runs it was signed off with, and what is open.
