Metal-only change sram_scan_hold
================================

Release 1.2 was a base layout and the metal-only change ``sram_scan_hold`` on
it, which holds every SRAM's enables low while ``scan_mode`` is 1, made with
spare cells and routing alone (``runs/017-eco-sram-scan-hold.rst``). Since
release 1.3 the hold is in the RTL, and no layout of the current flow needs
the change.

Its files stay here as they were at commit ``45733b7``, the commit of
release 1.2:

* ``eco/sram_scan_hold/rtl.patch``, ``tb.patch`` and ``doc.patch``: the
  change to the RTL, the testbench and the interface specification, applied
  to a copy of the sources;
* ``eco/sram_scan_hold/copy.py``: points the copy's design description at the
  copy;
* ``eco/sram_scan_hold/eco.tcl``: the change script on the base's routed
  database;
* ``eco/eco.mk``: its make rules (``eco-copy``, ``eco-synth``,
  ``eco-layout``, ``eco-views``, ``eco-checks``, ``eco-equiv-base``,
  ``eco-ci``);
* ``signoff/dpb_sram_scan_hold.toml``: its sign-off configuration, with the
  faults ``tests/cases/faults/eco_no_buffer_hold.patch``,
  ``eco_no_coef_hold.patch`` and ``eco_no_bist_hold.patch``.

The Makefile does not include ``eco/eco.mk``, and neither the build nor CI
runs any of these files. They run at commit ``45733b7``, whose Makefile
includes the rules and whose base layout and scripts they were written for:
check that commit out and run ``make eco-layout`` or ``make signoff`` there.
