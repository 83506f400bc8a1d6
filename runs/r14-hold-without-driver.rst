Hold without the port driver
============================

The timing views of run r10 are written without the ports' driving cell, and their FF session reported a worst hold
of -2.5 ps, against +4.3 ps in sign-off with ``BUFx2_ASAP7_75t_R`` on every input. The paths of both kinds of
session were read on r10's final database and compared, one change at a time. Every figure below is FF hold, func
mode, on r10's extracted wires.

Cause
-----

Three effects add up, and the first is most of the gap.

- The view session read the SDC before the SPEF. The port budgets count from the mean clock arrival that the SDC
  finds when it is read, and without wires that mean came out at 160.3 ps for ``clk`` instead of 167.2 ps. Every
  ``clk`` input was timed 6.9 ps early in the views, so the worst path (``s_axis_tdata[43]`` into
  ``u_input/skid_data_q[43]``) read -2.5 ps there and +4.4 ps in a session that had the wires.
- The two clock ports had different first stages. ``clk`` drove the BUFx12f port buffer (2.18 to 2.71 fF), and
  ``cfg_clk`` drove the last of its BUFx4 delay buffers (0.46 to 0.60 fF, with 0.77 fF of wire). The driver
  therefore delayed ``clk`` more than ``cfg_clk``, and a path from a ``clk`` input into a ``cfg_clk`` flop
  (``scan_in[0]`` into the SI pin of ``u_regs/write_address_q[7]``) moved from +2.7 ps with the driver to -2.2 ps
  without it, in the view session.
- On a data input the driver's own delay adds to the hold margin, about 1 ps on the worst path.

=========================================================  ===========  ==============
Session on r10's final database, FF                        With driver  Without driver
=========================================================  ===========  ==============
sign-off                                                   +4.3         not run
flow libraries, SPEF read before the SDC                   +4.3         +3.0
view session as in r10, SDC read before the SPEF           -1.5         -2.5
view session with the SPEF read first                      not run      +3.2
=========================================================  ===========  ==============

Fix
---

- The view sessions read the SPEF before the SDC.
- ``cfg_clk`` gets the same BUFx12f port buffer as ``clk``, at the same distance from its pin, and its delay
  buffers go behind it. Both ports then load the chip's driver alike, and a driver adds the same delay to both
  clocks. The trial after the tree (pins of run r11) shows both port buffers at x = 4.158 um beside their pins.
- The flow SDC and the ECO leave out ``set_driving_cell``. With the clocks loaded alike, no driver gives the
  earliest data at every input, so hold is repaired for that case, and sign-off checks the case with the driver.
  Input setup is then estimated without the driver's delay in the flow, which r10's inputs can afford (+44.6 ps at
  SS with the driver).
- ``scripts/view_slack.sh`` fails when a view session reports a negative worst setup or hold, or lacks the line.
  ``make signoff`` runs it on the three corners. It failed on r10's FF log (-2.5 ps) and passes its self-test
  (a copy with a hold miss, and one without the hold line).

Notes
-----

- The figures above come from OpenROAD sessions on r10's database. The new views, the port buffers and the
  repair without the driver are judged on the release run, which names its figures.
- The views time func mode only. Shift mode is checked by sign-off with the driver.
- The trial through global route with the new pins and clock ports (old scan order) gave 798 hold buffers at the
  tree stage against 888 in r10, setup +33.3 ps and hold +2.4 ps at global route against +31.0 and -2.5 ps.

Result on release 1.1
---------------------

Run r16 built these fixes from a clean clone. Its view sessions, written without a driver, report worst hold
+17.5 ps at SS, +11.3 ps at TT and +4.5 ps at FF, and sign-off with the driver +18.0, +11.3 and +4.9 ps.
``scripts/view_slack.sh`` passed on the three view logs. ``make driver-range`` on r16 kept worst hold between +4.5
and +4.9 ps at FF for no driver, for BUFx2 to BUFx24 on every input, and for one clock port driven by BUFx24 with
the other by BUFx2 (``runs/r16-release-1.1.rst``, section Driver range).
