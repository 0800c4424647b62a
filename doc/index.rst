Rockjumper-VMUL documents
=========================

Rockjumper-VMUL is the integer multiply-accumulate cluster of a server core's
vector execution partition, in ASAP7 at 1.06 GHz.

* `Rockjumper-VMUL plan <plan.rst>`_ is the specification of the
  implementation, with its floorplan, clocking, power grid and derived
  sizes.
* `Rockjumper-VMUL interface <interface.rst>`_ specifies what you see at the
  ports and registers of the cluster and the lane tile.
* `Rockjumper-VMUL integration notes <integration.rst>`_ tell chip
  integration how to place, feed and connect the cluster.
* `Rockjumper-VMUL design review <design_review.rst>`_ lists the faults that
  the reviews of the plan found, their fixes and the tests that cover them.
