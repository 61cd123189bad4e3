Run 25: shift-mode repair in the ECO's hold round (trial, SIGNOFF PASS)
=======================================================================

A trial of commit 34daf77 on run 24's build. The ECO's hold round was run by hand
through the flow's run target (12 threads) on run 24's clock-round database, then
the final stage, the whole sign-off and the project's checks. It is not the
one-invocation run from an empty folder that a release needs, and no picture was
drawn. The layout differs from run 24's only in the hold round's edits.

The new step found 43 endpoints of shift mode under its margin and resized 12
cells to another Vt, which took the flow's view with test_mode at 1 from -59.2 ps
to +36.4 ps, and +20.5 ps on the final layout. Its slew check again left the scan_en
net of 92 loads at 304 ps after three passes.

Sign-off on the final layout: SIGNOFF PASS, 28 checks passed (lock, frozen,
antenna, rebuilt, levels and faults not applicable). Every project check passed.

======================================== ====================== ======================
Figure                                   Run 24                 Run 25
======================================== ====================== ======================
Setup at SS, func / shift                +40.9 / **-31.1** ps   +40.9 / +28.7 ps
Hold at SS / TT / FF                     +19.9 / +14.1 / +6.0   +19.9 / +14.1 / +4.6
Static drop, worst rail                  1.73%                  1.73%
Skew at SS / FF                          63.6 / 55.0 ps         63.6 / 55.0 ps
Insertion delay at SS / FF               324.8 / 219.9 ps       324.7 / 219.8 ps
SRAM lead, SS / FF                       29.7 / 21.0 ps         29.7 / 21.0 ps
Hold buffers, SLVT, idle power           3.24%, 10.5%, 10.3%    3.24%, 10.5%, 10.3%
======================================== ====================== ======================

The next step is `make signoff` on the head of the branch in a fresh clone with an
empty build folder, in one invocation, then --record and a release.
