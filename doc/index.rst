Helena-VCE
==========

Helena-VCE is the virtual-channel buffer and credit engine of one
inter-switch port of an avionics Fibre Channel switch, in IHP SG13G2 at
106.25 MHz, built as the levels ``helena_vce`` and ``helena_vce_sp``. Its reference
documents are these.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Content
   * - `Helena-VCE interface <interface.html>`_
     - ports, words and codes, frames, registers and behaviour, the
       specification that the testbench is written from
   * - `Helena-VCE implementation <plan.html>`_
     - units, memories, outline, floorplan, clocking and budgets
   * - `Helena-VCE design review <design_review.html>`_
     - the cases that the plan failed, their fixes and the runs that cover
       them
   * - `Helena-VCE integration <integration.html>`_
     - outline, pins, supply, clocks, resets, stop handshake, scan and the
       delivered views for the chip
   * - `Helena-VCE single-port integration <integration_sp.html>`_
     - outline, pin edges and pin order of ``helena_vce_sp``, where it differs
       from ``helena_vce``
   * - `Helena-VCE release notes <release_notes.html>`_
     - what each release changed, its commit and runs, what stayed open, and
       the figures of the releases before the latest
