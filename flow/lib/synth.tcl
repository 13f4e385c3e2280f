# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to scan-ready ASAP7 cells
# ----------------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(BLOCK_SETUP)

set out_dir    $::env(BUILD_DIR)
set synth_libs [cell_libs SS $synth_vts]

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name {*}$::env(RTL_FILES)
hierarchy -check -top $design_name

# Coarse synthesis per module
synth -top $design_name -run :fine -booth

# Identical copies
# read_slang gives every instance its own module. Copies that come out equal are
# mapped once, which cuts the ABC time by the number of array cells.
design -save coarse
yosys rename -enumerate -pattern _%_
set representative [dict create]
set duplicates     [dict create]
foreach module [tee -q -s result.string select -list-mod *] {
  yosys select -module $module
  write_rtlil -selected $out_dir/module.il
  yosys select -clear
  set handle [open $out_dir/module.il]
  set body [regsub {\n\s*module [^\n]*} [read $handle] ""]
  close $handle
  set key [list [lindex [split $module \$] 0] $body]
  if {[dict exists $representative $key]} {
    dict set duplicates $module [dict get $representative $key]
  } else {
    dict set representative $key $module
  }
}
file delete $out_dir/module.il
design -load coarse
dict for {module original} $duplicates {
  chtype -map $module $original
}
hierarchy -top $design_name
puts "merged [dict size $duplicates] module copies into [dict size $representative] modules"
synth -top $design_name -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt

# Register names
# A flop takes the name of the wire it drives. Where a register drives a module
# output directly, that wire is the port, so such flops are renamed after the
# register that the port aliases.
set port_registers [dict create]
foreach module [tee -q -s result.string select -list-mod *] {
  yosys cd $module
  foreach port [tee -q -s result.string select -list o:*] {
    set port    [string range $port [string length $module]+1 end]
    set aliases [tee -q -s result.string select -list o:$port %a o:* %d]
    if {[llength $aliases] == 1 && [string first $module/ $aliases] == 0} {
      dict set port_registers $module $port [string range $aliases [string length $module]+1 end]
    }
  }
  yosys cd
}

splitnets
yosys rename -wire -suffix _reg t:*DFF*

dict for {module ports} $port_registers {
  yosys cd $module
  foreach cell [tee -q -s result.string select -list t:*DFF*] {
    set cell [string range $cell [string length $module]+1 end]
    dict for {port register} $ports {
      set index [string range $cell [string length $port] end-4]
      if {[string first $port $cell] == 0 && [regexp {^(\[\d+\])?$} $index] && [string match *_reg $cell]} {
        yosys rename $cell $register${index}_reg
      }
    }
  }
  yosys cd
}

# Flops, then logic
dfflibmap -liberty [lsearch -inline $synth_libs *SEQ*] {*}$dont_use_args
opt

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps

# One flat netlist with hierarchical instance names
# After ABC the objects stand in an order that differs from run to run, and the
# enumeration follows it, so that each run gave other names and another order
# (the same cells). Sorting them by name first makes the netlist repeat exactly.
# Sorting ahead of ABC too would change its mapping.
sort
yosys rename -enumerate -pattern _%_
flatten
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $out_dir/synth_check.txt check -mapped -assert
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_OUTPUT)
