Metastable resolution of the synchronizer first stage sky130_fd_sc_hd__sdfrtp_1 at ss, 100 C, 1.60 V

* KIT MODELS AND CELLS
* Both are read from the installed PDK at run time. The combined model library loads several times
* faster than the per-device one. The kit's cell netlists carry no layout parasitics, so make settling
* also runs this deck with the include below swapped for netlists extracted from the cell layouts.
.lib $PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice ss
.include $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
.temp 100

* Tight tolerances, because the data edge is moved by less than a femtosecond near the balance point.
.option reltol=1e-6 abstol=1e-15 vntol=1e-9

* STIMULUS
* Reset is released at 0.2 ns. The clock edge at 0.6 ns loads the starting level (level 0 for a rising
* data edge, 1 for a falling one), and the edge under test starts at 2.6 ns with its 50% point at
* 2.675 ns. Clock and data are full-swing ramps of 0.15 ns. The data edge is split in two because the
* control language passes values as text of six digits, which holds a femtosecond only in the small part.
.param level=0 tbase=1.6n toffset=0
.param tdata={tbase + toffset}
vsupply vpwr 0 1.6
vreset reset_n 0 pwl(0 0 0.1n 0 0.2n 1.6)
vclock clk 0 pwl(0 0 0.6n 0 0.75n 1.6 1.6n 1.6 1.75n 0 2.6n 0 2.75n 1.6)
vdata d 0 pwl(0 {1.6 * level} {tdata} {1.6 * level} {tdata + 0.15n} {1.6 - 1.6 * level})

* FIRST STAGE AND ITS LOAD
* Scan input and scan enable low, as in functional mode. In the routed netlists of releases 1.0 and 2.0
* the first stage's Q drives its second stage's D and the SCD pin of the next flop in the scan chain,
* both sdfrtp_1 in most cases. They are taken at their Liberty pin capacitance (1.522 fF and 1.772 fF),
* with no wire.
xfirst clk d reset_n 0 0 0 0 vpwr vpwr meta sky130_fd_sc_hd__sdfrtp_1
cload meta 0 3.294f

.control
set clock_mid = 2.675e-9

foreach level 0 1
  if $level eq 0
    set direction = rise
  else
    set direction = fall
  end
  alterparam level = $level

  * NOMINAL CLOCK-TO-Q
  * Data a whole nanosecond ahead of the clock.
  alterparam tbase = 1.6e-9
  alterparam toffset = 0
  reset
  tran 1p 7n 0 2p
  meas tran q_cross when v(meta)=0.8 cross=last
  let nominal = q_cross - $clock_mid
  set nominal = "$&nominal"
  echo "nominal_clock_to_q_s $direction $nominal"
  destroy all

  * BALANCE POINT
  * Bisect the data edge between a time that is captured and one that is missed, first coarsely on the
  * base, then on the offset round it. Captured means Q at the new level 4.2 ns after the clock edge.
  set bracket_early = 1.8e-9
  set bracket_late = 2.8e-9
  set early = $bracket_early
  set late = $bracket_late
  repeat 16
    let middle = ($early + $late) / 2
    set middle = "$&middle"
    alterparam tbase = $middle
    reset
    tran 1p 7n 0 2p
    meas tran q_end find v(meta) at=6.9n
    let captured = (q_end gt 0.8) ne $level
    if captured
      set early = $middle
    else
      set late = $middle
    end
    destroy all
  end

  * A bracket that never moved means the start or the end was on the wrong side, and the run stops
  * without results.
  if ($early eq $bracket_early) or ($late eq $bracket_late)
    echo "bracket_error $direction $early $late"
    quit 1
  end
  set base = $early
  alterparam tbase = $base
  set early = -5e-14
  set late = 5e-14
  repeat 24
    let middle = ($early + $late) / 2
    set middle = "$&middle"
    alterparam toffset = $middle
    reset
    tran 1p 7n 0 2p
    meas tran q_end find v(meta) at=6.9n
    let captured = (q_end gt 0.8) ne $level
    if captured
      set early = $middle
    else
      set late = $middle
    end
    destroy all
  end
  echo "balance_point_s $direction $base + $early to $late"

  * CLOCK-TO-Q AGAINST DISTANCE FROM THE BALANCE POINT
  * Data earlier than the balance point by offset, on the captured side. The fit takes offsets up to
  * 1 ps, where the delay grows with ln(1/offset) alone.
  set sum_x = 0
  set sum_y = 0
  set sum_xx = 0
  set sum_xy = 0
  set count = 0
  foreach offset 1e-16 3e-16 1e-15 3e-15 1e-14 3e-14 1e-13 3e-13 1e-12 3e-12 1e-11 3e-11 1e-10
    let start = $early - $offset
    set start = "$&start"
    alterparam toffset = $start
    reset
    tran 1p 7n 0 2p
    meas tran q_cross when v(meta)=0.8 cross=last
    let delay = q_cross - $clock_mid
    set delay = "$&delay"
    echo "offset_s $direction $offset clock_to_q_s $delay"
    if $offset le 1e-12
      let x = ln($offset)
      let sum_x = $sum_x + x
      let sum_y = $sum_y + $delay
      let sum_xx = $sum_xx + x * x
      let sum_xy = $sum_xy + x * $delay
      let count = $count + 1
      set sum_x = "$&sum_x"
      set sum_y = "$&sum_y"
      set sum_xx = "$&sum_xx"
      set sum_xy = "$&sum_xy"
      set count = "$&count"
    end
    destroy all
  end

  * MISSED SIDE
  * Data later than the balance point. The largest move of Q away from its old level shows whether a
  * missed edge can reach the second stage as a runt.
  foreach offset 1e-16 1e-14 1e-12
    let start = $late + $offset
    set start = "$&start"
    alterparam toffset = $start
    reset
    tran 1p 7n 0 2p
    meas tran q_high max v(meta) from=2.6n to=7n
    meas tran q_low min v(meta) from=2.6n to=7n
    let excursion = (1 - $level) * q_high + $level * (1.6 - q_low)
    echo "missed_offset_s $direction $offset q_excursion_v $&excursion"
    destroy all
  end

  * RESOLUTION CONSTANT AND APERTURE
  * clock-to-Q = a - tau ln(offset). A settling time t beyond the nominal clock-to-Q is then missed for
  * data within aperture_side exp(-t/tau) of the balance point on the captured side.
  let slope = ($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x)
  let tau = -slope
  let intercept = ($sum_y - slope * $sum_x) / $count
  let aperture_side = exp((intercept - $nominal) / tau)
  echo "fit_points $direction $count"
  echo "tau_s $direction $&tau"
  echo "aperture_one_side_s $direction $&aperture_side"
end
.endc
.end
