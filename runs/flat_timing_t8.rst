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

The cause is the clock. The slices' registers are clocked about 200 ps before the top's at SS (T7: 70 to 95 ps). The top balanced its tree against the slice views of R4's clock stage, which put the slice's internal insertion at about 700 ps; the views written from R4's final database put it at 423 to 466 ps. The clock-stage views were written on the placement's wire estimate, and the views stage takes the platform's wire figures, which give clock wires 51 ohm/um where the tree was built with M5's 19; that is the likely reason for the 250 ps, not yet confirmed by a run. Every boundary path then carries that skew: late top capture makes hold fail on slice outputs, and a late top launch makes setup fail on slice inputs. The top's clock stage onward has to run again on the final views.
