Lomami-SGS
==========

Lomami-SGS is the block-sparse Gauss-Seidel and SpMV solver tile of the
accelerator, in ASAP7 at 800 MHz. Its documents are:

* `Lomami-SGS specification <specification.rst>`_, the plan of the tile with
  its floorplan, clocking, sizes and margins
* `Lomami-SGS interface <interface.rst>`_, everything seen at the ports and
  registers
* `Lomami-SGS design review <design_review.rst>`_, the review of the plan and
  what covers each finding
* `Lomami-SGS verification plan <verification.rst>`_, the model, the cases,
  the testbench runs and the project's own checks
* `Lomami-SGS integration notes <integration.rst>`_, the hand-off to chip
  integration
