Clock-to-Q, setup and settling time of the synchronizer stages of sky130_fd_sc_hd at ss, 100 C, 1.60 V

* KIT MODELS AND CELLS
* As in the resolution deck, make settling also runs this deck on extracted cell netlists.
.lib $PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice ss
.include $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
.temp 100
.option reltol=1e-5 abstol=1e-14 vntol=1e-8

* STIMULUS
* As in the resolution deck: reset released at 0.2 ns, a clock edge at 0.6 ns that loads the starting
* level, and the edge under test with its 50% point at 2.675 ns. The first stages take their data 1 ns
* ahead of that edge. Each second-stage cell takes its own data edge, which is bisected.
.param level=0 tsetup_1=1.6n tsetup_2=1.6n
vsupply vpwr 0 1.6
vreset reset_n 0 pwl(0 0 0.1n 0 0.2n 1.6)
vclock clk 0 pwl(0 0 0.6n 0 0.75n 1.6 1.6n 1.6 1.75n 0 2.6n 0 2.75n 1.6)
vfirst d_first 0 pwl(0 {1.6 * level} 1.6n {1.6 * level} 1.75n {1.6 - 1.6 * level})
vsecond_1 d_second_1 0 pwl(0 {1.6 * level} {tsetup_1} {1.6 * level} {tsetup_1 + 0.15n} {1.6 - 1.6 * level})
vsecond_2 d_second_2 0 pwl(0 {1.6 * level} {tsetup_2} {1.6 * level} {tsetup_2 + 0.15n} {1.6 - 1.6 * level})

* FIRST STAGES
* sdfrtp_1, loaded by its second stage's D and by the SCD pin of the next scan flop at their Liberty
* pin capacitance: an sdfrtp_1 second stage (1.522 fF) or an sdfrtp_2 one (1.542 fF), and 1.772 fF.
xfirst_1 clk d_first reset_n 0 0 0 0 vpwr vpwr meta_1 sky130_fd_sc_hd__sdfrtp_1
cload_1 meta_1 0 3.294f
xfirst_2 clk d_first reset_n 0 0 0 0 vpwr vpwr meta_2 sky130_fd_sc_hd__sdfrtp_1
cload_2 meta_2 0 3.314f

* SECOND STAGES
* The two cells that the routed netlists use as second stage, each with 5 fF on Q.
xsecond_1 clk d_second_1 reset_n 0 0 0 0 vpwr vpwr sync_1 sky130_fd_sc_hd__sdfrtp_1
csync_1 sync_1 0 5f
xsecond_2 clk d_second_2 reset_n 0 0 0 0 vpwr vpwr sync_2 sky130_fd_sc_hd__sdfrtp_2
csync_2 sync_2 0 5f

.control
set clock_mid = 2.675e-9
define smaller(a, b) (a lt b) * a + (a ge b) * b
set settle_core_12p5 = 1
set settle_core_10_1 = 1
set settle_core_10_2 = 1
set settle_lane = 1

foreach level 0 1
  if $level eq 0
    set direction = rise
  else
    set direction = fall
  end
  alterparam level = $level

  * NOMINAL CLOCK-TO-Q
  * Every stage with its data 1 ns ahead of the clock.
  alterparam tsetup_1 = 1.6e-9
  alterparam tsetup_2 = 1.6e-9
  reset
  tran 1p 6n 0 5p
  meas tran first_1_cross when v(meta_1)=0.8 cross=last
  meas tran first_2_cross when v(meta_2)=0.8 cross=last
  meas tran second_1_cross when v(sync_1)=0.8 cross=last
  meas tran second_2_cross when v(sync_2)=0.8 cross=last
  let delay = first_1_cross - $clock_mid
  set first_1 = "$&delay"
  let delay = first_2_cross - $clock_mid
  set first_2 = "$&delay"
  let limit = 1.1 * (second_1_cross - $clock_mid)
  set limit_1 = "$&limit"
  let limit = 1.1 * (second_2_cross - $clock_mid)
  set limit_2 = "$&limit"
  destroy all
  echo "clock_to_q_s $direction sdfrtp_1 into sdfrtp_1 $first_1"
  echo "clock_to_q_s $direction sdfrtp_1 into sdfrtp_2 $first_2"

  * SETUP OF THE SECOND-STAGE CELLS
  * The setup time is the data-to-clock time at which the clock-to-Q has grown by 10% over its nominal
  * figure, the criterion of the kit's Liberty. A data edge that is missed counts as late. Both cells
  * are bisected in the same runs, each on its own data edge.
  set bracket_early = 1.6e-9
  set bracket_late = 2.6e-9
  set early_1 = $bracket_early
  set late_1 = $bracket_late
  set early_2 = $bracket_early
  set late_2 = $bracket_late
  repeat 16
    let middle = ($early_1 + $late_1) / 2
    set middle_1 = "$&middle"
    let middle = ($early_2 + $late_2) / 2
    set middle_2 = "$&middle"
    alterparam tsetup_1 = $middle_1
    alterparam tsetup_2 = $middle_2
    reset
    tran 1p 6n 0 5p

    meas tran q_end find v(sync_1) at=5.9n
    let late_edge = 1
    if (q_end gt 0.8) ne $level
      meas tran q_cross when v(sync_1)=0.8 cross=last
      let late_edge = (q_cross - $clock_mid) gt $limit_1
    end
    if late_edge
      set late_1 = $middle_1
    else
      set early_1 = $middle_1
    end

    meas tran q_end find v(sync_2) at=5.9n
    let late_edge = 1
    if (q_end gt 0.8) ne $level
      meas tran q_cross when v(sync_2)=0.8 cross=last
      let late_edge = (q_cross - $clock_mid) gt $limit_2
    end
    if late_edge
      set late_2 = $middle_2
    else
      set early_2 = $middle_2
    end
    destroy all
  end

  * A bracket end that never moved means the start or the end was on the wrong side.
  if ($early_1 eq $bracket_early) or ($late_1 eq $bracket_late) or ($early_2 eq $bracket_early) or ($late_2 eq $bracket_late)
    echo "bracket_error $direction $early_1 $late_1 $early_2 $late_2"
    quit 1
  end
  let setup = $clock_mid - 0.075e-9 - $early_1
  set setup_1 = "$&setup"
  let setup = $clock_mid - 0.075e-9 - $early_2
  set setup_2 = "$&setup"
  echo "setup_s $direction sdfrtp_1 $setup_1"
  echo "setup_s $direction sdfrtp_2 $setup_2"

  * SETTLING TIME
  * Clock period less setup uncertainty, the first stage's clock-to-Q and the second stage's setup, the
  * smaller over both data directions. Uncertainty is 0.35 ns on core_clk and 0.40 ns on the lane clocks.
  let settling = smaller($settle_core_12p5, 12.5e-9 - 0.35e-9 - $first_1 - $setup_1)
  set settle_core_12p5 = "$&settling"
  let settling = smaller($settle_core_10_1, 10.0e-9 - 0.35e-9 - $first_1 - $setup_1)
  set settle_core_10_1 = "$&settling"
  let settling = smaller($settle_core_10_2, 10.0e-9 - 0.35e-9 - $first_2 - $setup_2)
  set settle_core_10_2 = "$&settling"
  let settling = smaller($settle_lane, 13.889e-9 - 0.40e-9 - $first_1 - $setup_1)
  set settle_lane = "$&settling"
end

echo "settling_s core 12.5 sdfrtp_1 sdfrtp_1 $settle_core_12p5"
echo "settling_s core 10.0 sdfrtp_1 sdfrtp_1 $settle_core_10_1"
echo "settling_s core 10.0 sdfrtp_1 sdfrtp_2 $settle_core_10_2"
echo "settling_s lane 13.889 sdfrtp_1 sdfrtp_1 $settle_lane"
.endc
.end
