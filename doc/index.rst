.. ============================================================
.. index.rst    Entry page of the Vizela-DXE documents
.. ============================================================

========================
Vizela-DXE Documentation
========================

Vizela-DXE is a four-channel LPDDR4X expectation and compare engine in the
IHP SG13G2 PDK, clocked at 116.7 MHz. It checks the commands and the captured
data of four LPDDR4X-1866 channels at the full data rate, and reports fails
to a log drained by the host, to a per-DQ fail map and to the pattern
generator as a stop request.

The documents are listed in the following table.

.. table:: Documents

   ================================================= ==================================================================
   Document                                          Content
   ================================================= ==================================================================
   `Specification <specification.html>`_             structure, pipelines, floorplan, clocking, power grid, test, budgets
   `Interface Description <interface.html>`_         ports, registers, formats and cycle timing, the binding contract
   `Integration Notes <integration.html>`_           views, instantiation, clocks, resets, supply, pins, configuration
   `Design Review <design_review.html>`_             review findings, their fixes and the tests that cover them
   `Partition Constraints <constraints.html>`_       partition modes, port budgets, exceptions, floorplan derivation
   `Top-Level Constraints <constraints_top.html>`_   top modes, budgets, exceptions, floorplan, power grid
   `Verification <verification.html>`_               testbench, reference model, test plan, own checks, results
   `Protocol Models <protocol_models.html>`_         Murphi models of the command protocol and the table pipeline
   ================================================= ==================================================================
