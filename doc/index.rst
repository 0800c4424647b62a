Rockjumper-VMUL documents
=========================

Rockjumper-VMUL is the integer multiply-accumulate cluster of a server core's
vector execution partition, in ASAP7 at 1.06 GHz.

* `Rockjumper-VMUL plan <plan.rst>`_ is the specification of the
  implementation as built, with its floorplan, clocking, power grid, derived
  sizes and verification.
* `Rockjumper-VMUL interface <interface.rst>`_ specifies what you see at the
  ports and registers of the cluster and the lane tile.
* `Rockjumper-VMUL integration notes <integration.rst>`_ tell chip
  integration how to place, feed and connect the cluster, with the
  positions of the routed layout.
* `Rockjumper-VMUL design review <design_review.rst>`_ lists the faults that
  the reviews of the plan found, their fixes and the tests and runs that
  cover them.

A figure in these documents names the run that measured it. The runs are
listed, with a record of each, in the `run table <../runs/README.rst>`_.
