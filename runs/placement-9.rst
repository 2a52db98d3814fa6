Placement 9: predecoded lookup at the return pins, stopped
==========================================================

The flow of placement 8 on commit 15312f1, which predecoded ``ret_warp`` and
``ret_group`` at the pins and selected the arriving beat's outstanding slots
through a balanced AND-OR of 256 terms. Global placement ended at -268.1 ps.
The run was stopped after 810 iterations of setup repair with the worst slack
held at -148.3 ps, on the same four qualified slot registers:

::

   810* | 10 | 512 | 28 | 3 | 50 | +0.0% | -148.341 | -5243.8 | -101287.9 | 4701 | u_return.register_slots\[0\]

The path read from the scan-stitched database shows why. After the 400 ps
input budget, the port still spends 190 ps in buffers and decode, and Yosys
without ABC maps the 256-input OR as five levels of OA222, OA211, OA33 and
AND5 gates (230 ps). The arrival lookup cannot fit the input budget at this
size, so the next commit moves it back behind the return register and keeps a
decoded copy of the warp and group there (placement 10).
