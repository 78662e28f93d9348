===============
Directory slice
===============

The directory slice is one of four coherence directory slices of an
eight-core processor. It is an inclusive, ECC-protected directory of 256 sets
by 8 ways with set recovery, built in IHP SG13G2 for 133 MHz. Its documents
are the following.

- *Directory slice specification* gives the design, its floorplan and
  clocking, and the derivation of its budgets.
- *Directory slice interface and behaviour* gives the ports, message formats,
  request outcomes, ordering, set recovery, registers, resets and the rules on
  the system, in enough detail to verify the slice from.
- *Directory slice protocol models* describes the Murphi models of the
  messages and of the pipeline, what they check and what they leave out.
- *Directory slice design review* lists the faults found in the plan, their
  fixes and the tests that cover them.
- *Directory slice integration notes* gives the pins, budgets, clocks, resets,
  power and hand-off views for the chip.
- *Directory slice figures* gives the measured figures of both revisions
  against their targets, with their runs.
- *Directory slice revision miter* gives the formulation and results of the
  sequential proof that Rev B with its scrubber disabled equals Rev A at the
  ports.
