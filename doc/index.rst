Rampion-CTX documents
=====================

Rampion-CTX is the connection-context spill-and-fill engine of one 400G port of
an RDMA NIC, built in ASAP7 at 850 MHz. If you drive or verify the block, read
the interface first. If you place it in the chip, read the integration notes.

* `Rampion-CTX specification <specification.html>`_ describes the design, its
  size, floorplan, clocking, power and verification.
* `Rampion-CTX interface <interface.html>`_ gives the ports, registers and
  ordering rules that you verify against.
* `Rampion-CTX integration notes <integration.html>`_ give the pins, clocks,
  resets, power, constraints and views that chip integration needs.
* `Rampion-CTX design review <design_review.html>`_ keeps the findings of the
  plan reviews and the protocol models, with the run that covers each.
* `Protocol models <models.html>`_ describes the Murphi models of the ordering
  rules and what they found.
