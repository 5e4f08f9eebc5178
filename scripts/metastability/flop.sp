Flop clock to output near the setup point (${cell}, ${corner}, ${vdd} V, ${temperature} C)
* ==================================================================
* flop.sp
* Deck template for one clock-to-output point
* ==================================================================

.include ${models}
.include ${cells}
.temp ${temperature}

* reltol is tighter than the default so that the run follows the data
* edge smoothly down to about 1e-17 s. abstol 1e-13 with vntol 1e-9 left
* the operating point unconverged, and abstol 1e-13 alone took 23 minutes.
.options reltol=1e-6

* Supply and drivers
* The run starts from zero with the supply ramped (uic), because the
* operating point of DFFASRHQNx1 with D low does not converge. The first
* clock edge sets the flop's state before the measured one.
vdd vdd 0 pwl(0 0 5p ${vdd})
vclk clk 0 pwl(${clock_wave})
vevent event 0 pwl(${event_wave})

* Flop and load
xflop ${flop_pins} ${cell}
xload 0 vdd qn load_out ${load_cell}
cload qn 0 ${load_capacitance}

.tran ${time_step} ${stop_time} 0 ${time_step} uic

.control
pre_osdi ${osdi}
set numdgt=15
set num_threads=1
run
meas tran clock_mid when v(clk)=${half} rise=2
meas tran output_before find v(qn) at=${edge_start}
meas tran output_final find v(qn) at=${final_time}
meas tran output_mid when v(qn)=${half} cross=last
${master_measures}print clock_mid output_before output_final output_mid${master_names}
.endc
.end
