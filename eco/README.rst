===================
Release 1.2 RTL ECO
===================

Release 1.2 (commit 94eedad) is a metal-only ECO of release 1.1 (commit c479e75). Its only logic
change moves the test enable of every clock gate from ``scan_mode`` to ``scan_en``. From release 1.3
``rtl/`` holds that test enable itself and both levels are laid out anew, so make includes nothing
from this folder, CI runs none of it, and the patch no longer applies to ``rtl/``. The files stay as
the record of release 1.2. To run them, check out 94eedad, where make includes ``eco/*.mk`` and the
sign-off configurations ``signoff/qm_slice_eco.toml`` and ``signoff/ashland_qm_eco.toml`` judge the
ECO'd layouts.

=====================================  ===================================================================
File                                   What it is
=====================================  ===================================================================
``scan_enable.patch``                  the RTL change against ``rtl/`` of c479e75 (16 files)
``settings.mk``, ``layout.mk``,        make rules of the patched copy of the RTL, the ECO stage on the
``eco.mk``                             routed databases of release 1.1, its views and its sign-off
``qm_slice.abstract.sdc``              constraints of the ECO'd slice's timing views
``release_1_1.sha256``                 digests of release 1.1's routed DEFs, which the ECO started from
``../flow/eco_scan_enable.tcl``        the ECO stage
``../designs/*_eco.json``              design descriptions that read the patched copy
=====================================  ===================================================================
