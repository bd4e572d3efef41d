# lirone_pri clk arrival at every register clock pin, one corner a session, as the SDC's
# port budgets measure it (at_mean_arrival picks the register nearest the mean of these).
# Run from the project's root:
#   ARRIVALS_CORNER=fast ARRIVALS_DB=x.odb ARRIVALS_SPEF=x_fast.spef ARRIVALS_OUT=x.txt \
#     openroad -no_init -exit scripts/clock_arrivals.tcl
# Writes one line a register, "pin arrival_ps", after a line "# mean corner ps".

source flow/common.tcl
set corner $::env(ARRIVALS_CORNER)
set final_db $::env(ARRIVALS_DB)
set spef $::env(ARRIVALS_SPEF)
set out $::env(ARRIVALS_OUT)
source scripts/one_corner.tcl
read_one_corner $corner $final_db $spef func

lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} {
  error "no propagated clk arrival at any register"
}
set f [open $out w]
puts $f "# mean $corner [format %.4f [expr {[dict get $means $corner] * 1e12}]]"
dict for {pin corners} $pins {
  puts $f "[sta::get_full_name $pin] [format %.4f [expr {[dict get $corners $corner] * 1e12}]]"
}
close $f
puts "Wrote [dict size $pins] clk arrivals to $out"
