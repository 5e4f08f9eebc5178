Inverter chain check (${cell}, ${corner}, ${vdd} V, ${temperature} C)
* ==================================================================
* inverter_chain.sp
* Five inverters to prove the models and cell netlists
* ==================================================================

.include ${models}
.include ${cells}
.temp ${temperature}
.options reltol=1e-6

vdd vdd 0 ${vdd}
vin in 0 pwl(${input_wave})

* Chain
x1 0 vdd in n1 ${cell}
x2 0 vdd n1 n2 ${cell}
x3 0 vdd n2 n3 ${cell}
x4 0 vdd n3 n4 ${cell}
x5 0 vdd n4 n5 ${cell}
cload n5 0 ${load_capacitance}

.tran ${time_step} ${stop_time} 0 ${time_step}

.control
pre_osdi ${osdi}
set numdgt=15
set num_threads=1
run
meas tran fall_delay trig v(n2) val=${half} rise=1 targ v(n3) val=${half} fall=1
meas tran rise_delay trig v(n3) val=${half} fall=1 targ v(n4) val=${half} rise=1
print fall_delay rise_delay
.endc
.end
