Flat timing on T8 and R4
========================

``make flat-timing`` read the top's final netlist and extraction of run T8 with the slice's final netlist and extraction of run R4 in each of the four slices, and timed the assembled unit in ``func`` and ``shift`` at SS and FF, one session each, with 2 threads. All four sessions fail.

::

   Flat timing of vtu: setup at SS and hold at FF
   mode   setup (ps)     TNS (ps)  failing  hold (ps)     TNS (ps)  failing
   func       -175.9     -26976.2     1270     -120.3     -60719.0     2067
   shift      4288.0          0.0        0     -120.3     -60719.0     2067
   flat_timing: FAIL (4 of 4 sessions)

At SS in ``func`` the worst setup path ends in ``u_slice_ne`` (-175.9 ps), where the slice alone reads -148.0 ps; the top's own endpoints reach -71.2 ps; hold at SS fails by 205.6 ps at 1,299 top endpoints. The top side of the slice boundary takes up to 1,055.9 ps of the slice's 695 ps input budget (``fill_data[61]`` of ``u_slice_ne``) and 821.7 ps of the 636 ps output budget (``scan_out[6]`` of ``u_slice_sw``).

::

   mean clock arrival at the registers (ps): top 917.6, u_slice_nw 720.9, u_slice_sw 710.9, u_slice_ne 698.8, u_slice_se 700.5   (func, SS)
   mean clock arrival at the registers (ps): top 555.3, u_slice_nw 465.0, u_slice_sw 456.6, u_slice_ne 447.7, u_slice_se 449.2   (func, FF)

The cause is the clock. The slices' registers are clocked about 200 ps before the top's at SS (T7: 70 to 95 ps). Two things add up:

- the top's clock stage balances its registers to the slice's latest register, the view's ``max_clock_tree_path``, while the port budgets and flat timing count from the registers' mean arrival. In R4's final view the slice's registers sit 423.0 to 608.5 ps behind its clock pin, so the latest is about 170 ps behind the slices' mean;
- the top balanced against the views of R4's clock stage, written on the placement's wire estimate with the platform's clock-wire figures (51 ohm/um, where the tree was built with M5's 19), which put the latest register at 700.7 ps, 92 ps later than the final view. Written again from the same clock-stage database with M5's figures for clock wires, the view reads 600.0 ps, 8.5 ps from the final one; the views stage now takes those figures.

Every boundary path carries that skew: a late top capture makes hold fail on slice outputs, and a late top launch makes setup fail on slice inputs. The top's clock stage onward has to run again on the final views, balanced to the slices' mean rather than their latest register.
