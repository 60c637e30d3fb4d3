set rtl [expr {[info exists ::env(PAGE_WAIT_RTL)] ? $::env(PAGE_WAIT_RTL) : "build/eco/src/rtl"}]
set out build/checks/page_wait
file mkdir $out

set sources [list tests/page_wait/obb_page_wait_tb.v]
foreach module {obb_control obb_apb_regs obb_cdc_word obb_reset_ctrl obb_sync obb_clock_gate} {
    lappend sources $rtl/$module.v
}
lappend sources tests/models/ICGx1_ASAP7_75t_R.v

if {[catch {exec iverilog -g2012 -o $out/page_wait.vvp -s obb_page_wait_tb {*}$sources 2>@1} message]} {
    puts "FAIL run: iverilog: $message"
    puts "page_wait: FAIL"
    exit 1
}
catch {exec vvp -n $out/page_wait.vvp 2>@1} output
puts $output
exit [expr {[regexp -line {^page_wait: PASS$} $output] && ![regexp -line {^(FAIL|ERROR)} $output] ? 0 : 1}]
