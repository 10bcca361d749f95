# ptw synthesis

lassign $argv file_list out_dir defines
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir/reports

# Read the slow corner libraries
# SLVT stays out at first because the specification caps it at a quarter of the cells.
set nldm $platform/lib/NLDM
foreach vt {LVT RVT} {
    foreach library [lsort [glob $nldm/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $library
    }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_256x256.lib
read_liberty $nldm/fakeregfile_128x64.lib

# Read the layers and cell outlines
set lef $platform/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/fakeram_256x64.lef
read_lef $lef/fakeram7_256x256.lef
read_lef $lef/fakeregfile_128x64.lef

# Bar cells that the layout must not get
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the swap to SDFH after the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Bar the cells that take one net on two inputs
# In this kit AO32 is smaller than AO22, so the mapper builds AND-OR gates from AO32 and its kin with two inputs
# tied. Each tie doubles a register's loads after its copies are counted, and copies reached 35 pins.
set_dont_use {AO32x* AO33x* AO331x* AO332x* OA33x* OA331x* OA332x*}

# Keep every register of the RTL
# The sign-off RTL check pairs registers by name, so none may be dropped, joined or inverted.
# Most datapath registers have no reset, and -unreset lets them be copied. Their power-up values then count as
# unknown, so the equivalence check proves the copies in jobs of their own.
set_register_policy -unreset keep
set_keep_registers
set_design_rules -same_polarity

# Copy registers that drive many sinks
# The specification allows 24 sinks. Copies stop at 22, leaving room for the scan input that stitching adds.
# Sign bits that feed sign extensions read many adder bits, and timing repair in the layout rebuilds some of
# their readers into two gates each, which took such registers from 22 sinks or fewer to as many as 28. Their
# copies stop at 16 sinks. So do those of bit 2 of the depth loader's read index, which selects one of its
# eight buffered beats and reached 25 sinks. A fixed count of copies shared the readers out unevenly, and on
# the sign bit of the third direction step it copied the gates along, up to 37 sinks a copy.
set_register_copies -max_fanout 22
set_register_copies -max_fanout 16 {
    u_eval.u0?11??19? u_eval.v0?11??19? u_eval.tv_low?36? u_eval.ud_shifted?32? u_eval.vd_shifted?32?
    u_eval.position_step?31? u_eval.position_step?63?
    u_eval.direction_step?31? u_eval.direction_step?63? u_eval.direction_step?95?
    u_depth_loader.read_index?2?
}

# Read the RTL
set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_channel
set define_options {}
foreach define $defines {
    lappend define_options -define $define
}
read_rtl -top ptw {*}$define_options {*}$sources

# Time the functional mode
read_sdc -read_dir /opt/signoff constraints/ptw_func.sdc

# Gate the parameter registers
# Each gate drives its registers without a buffer of the clock tree behind it where it can, since such a
# buffer deepens the tree by one level. ICGx4 drives a dozen registers, and the area of a gate changes
# little with its size.
set gate_cell ICGx4_ASAP7_75t_R
set gate_bits 12

# The registers that clock on while the block idles are gated, the register file and the frame's port side.
# Port registers keep their multiplexers to stay on ungated branches.
set port_registers {
    u_frame.*_in
    u_regs.s_axil_* u_regs.read_* u_regs.write_*
}
set_clock_gating -cells $gate_cell -max_bits $gate_bits -except $port_registers {u_frame.* u_regs.*}

# Gate the banks that load in few cycles
# The banks of 24 bits or more that load in at most about 5 % of the workload's cycles, by the table of
# load fractions that make load-fraction gives (runs/power-1.rst): the cache's tags and line buffers, the
# read queue, the depth loader's beats and window, and the coefficients of each tile and row. Gating every
# enable cost 50 to 90 ps of placed slack, where it reached the pipeline registers that load in every cycle.
# The evaluator's row steps stay ungated, because synthesis copies no register behind a gate, and those
# need copies to stay within 24 sinks.
set rare_banks {
    u_cache.u_axi_read.line_buffer u_cache.u_axi_read.buffer_line_q
    u_cache.u_axi_read.queue_address u_cache.u_axi_read.queue_line u_cache.u_axi_read.queue_cache
    u_cache.u_axi_read.queue_prot u_cache.u_axi_read.record_line u_cache.u_axi_read.record_depth
    u_cache.u_axi_read.skid_address_q u_cache.u_axi_read.ar_address_q
    u_cache.u_tags.lines u_cache.u_tags.base_q u_cache.u_tags.pitch_q
    u_depth_loader.beat_data u_depth_loader.slot_row u_depth_loader.req_addr u_depth_loader.row_base
    u_depth_loader.g_copy*.head u_depth_loader.g_copy*.tail
    u_setup.homography u_setup.interpolated_b u_setup.row_base u_setup.row_fraction u_setup.t
    u_setup.divide_by u_setup.divisor u_setup.numerator u_setup.remainder
    u_eval.direction_tile u_eval.position_tile u_eval.depth_tile
}
set_clock_gating -cells $gate_cell -max_bits $gate_bits $rare_banks

# For the table of load fractions alone, gate every enable that synthesis can gate
# make load-fraction builds that netlist in a folder of its own; the layout never reads it.
if {[info exists ::env(SYNTH_GATE_EVERY_ENABLE)] && $::env(SYNTH_GATE_EVERY_ENABLE) eq "1"} {
    set_clock_gating -cells $gate_cell -max_bits $gate_bits -except $port_registers "*"
}

# Synthesize
set_thread_count 8
synthesize -stages $out_dir/synth_hints
write_hints $out_dir/synth_hints

# Write the netlist and reports
write_netlist $out_dir/1_synth.v
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 10 > $out_dir/reports/synth_paths.txt
report_checks -path_count 200 -format end > $out_dir/reports/synth_endpoints.txt
