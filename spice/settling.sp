Metastable resolution of the synchronizer flop sky130_fd_sc_hd__sdfrtp_1 at ss, 100 C, 1.60 V

* KIT MODELS AND CELLS
* Both are read from the installed PDK at run time. The combined model library loads several times
* faster than the per-device one.
.lib $PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice ss
.include $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
.temp 100

* Tight tolerances, because the data edge is moved by less than a femtosecond near the balance point.
.option reltol=1e-6 abstol=1e-15 vntol=1e-9

* STIMULUS
* Reset released first, so Q starts low. One clock edge at 2.0 ns and one data edge at tbase + toffset,
* both full-swing ramps of 0.15 ns. The clock's 50% point is at 2.075 ns. The data edge is split in two
* because the control language passes values as text of six digits, which holds a femtosecond only in
* the small part.
.param tbase=1.0n toffset=0
.param tdata={tbase + toffset}
vsupply vpwr 0 1.6
vreset reset_n 0 pwl(0 0 0.5n 0 0.6n 1.6)
vclock clk 0 pwl(0 0 2n 0 2.15n 1.6)
vdata d 0 pwl(0 0 {tdata} 0 {tdata+0.15n} 1.6)

* FLOP UNDER TEST
* Scan input and scan enable low, as in functional mode. 5 fF on Q stands for the second stage.
xflop clk d reset_n 0 0 0 0 vpwr vpwr q sky130_fd_sc_hd__sdfrtp_1
cload q 0 5f

.control
set clock_mid = 2.075e-9

* NOMINAL CLOCK-TO-Q
* Data a whole nanosecond ahead of the clock.
reset
tran 1p 8n 0 2p
meas tran q_rise when v(q)=0.8 rise=1
let nominal = q_rise - $clock_mid
set nominal = "$&nominal"
echo "nominal_clock_to_q_s $nominal"
destroy all

* BALANCE POINT
* Bisect the data edge between a time that is captured and one that is missed, first coarsely on the
* base, then on the offset round it. Captured means Q high 5.8 ns after the clock edge.
set early = 1.5e-9
set late = 2.2e-9
repeat 16
  let middle = ($early + $late) / 2
  set middle = "$&middle"
  alterparam tbase = $middle
  reset
  tran 1p 8n 0 2p
  meas tran q_end find v(q) at=7.9n
  if q_end > 0.8
    set early = $middle
  else
    set late = $middle
  end
  destroy all
end
set base = $early
alterparam tbase = $base
set early = -5e-14
set late = 5e-14
repeat 36
  let middle = ($early + $late) / 2
  set middle = "$&middle"
  alterparam toffset = $middle
  reset
  tran 1p 8n 0 2p
  meas tran q_end find v(q) at=7.9n
  if q_end > 0.8
    set early = $middle
  else
    set late = $middle
  end
  destroy all
end
echo "balance_point_s $base + $early to $late"

* CLOCK-TO-Q AGAINST DISTANCE FROM THE BALANCE POINT
* Data earlier than the balance point by offset, on the captured side. The fit takes offsets up to 1 ps,
* where the delay grows with ln(1/offset) alone.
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
  tran 1p 8n 0 2p
  meas tran q_rise when v(q)=0.8 rise=1
  let delay = q_rise - $clock_mid
  set delay = "$&delay"
  echo "offset_s $offset clock_to_q_s $delay"
  if $offset <= 1e-12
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

* RESOLUTION CONSTANT AND APERTURE
* clock-to-Q = a - tau ln(offset). A settling time t beyond the nominal clock-to-Q is then missed for
* data within aperture_side exp(-t/tau) of the balance point on this side.
let slope = ($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x)
let tau = -slope
let intercept = ($sum_y - slope * $sum_x) / $count
let aperture_side = exp((intercept - $nominal) / tau)
echo "fit_points $count"
echo "tau_s $&tau"
echo "aperture_one_side_s $&aperture_side"
.endc
.end
