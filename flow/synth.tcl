# Synthesis of one level of ALOFI-RXEQ against the slow (SS) ASAP7 corner.
# Run as: yosys -c flow/synth.tcl, with the environment set by the Makefile:
#   RXEQ_TOP        top module (rxeq_tile or rxeq_top)
#   RXEQ_FILES      RTL files, from the "files" array of the level's design JSON
#   RXEQ_INCS       include directories (may be empty)
#   RXEQ_BLACKBOX   modules kept as black boxes (the top: rxeq_tile)
#   RXEQ_OUT        output folder (build/<level>)
#   RXEQ_PERIOD_PS  clock period in ps, the delay target for ABC
#   RXEQ_LIBDIR     folder with the decompressed SS Liberty files (made by the Makefile)
#   RXEQ_LOGIC_VT   Vt flavours that ABC may map logic to (e.g. "L SL"); flops are LVT
#   FLOW_HOME       OpenROAD-flow-scripts' flow folder (for the ABC script and the LCU map)
yosys -import

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top      $::env(RXEQ_TOP)
set files    $::env(RXEQ_FILES)
set incs     [env_or RXEQ_INCS ""]
set bboxes   [env_or RXEQ_BLACKBOX ""]
set out      $::env(RXEQ_OUT)
set period   $::env(RXEQ_PERIOD_PS)
set libdir   $::env(RXEQ_LIBDIR)
set logic_vt [env_or RXEQ_LOGIC_VT "L SL"]
set flow     [env_or FLOW_HOME /opt/orfs/flow]
file mkdir $out

# Liberty files. Logic may use the flavours in RXEQ_LOGIC_VT; flops (dfflibmap) are LVT only.
# The RVT SEQ library is read only so that the clock-gate wrapper's ICGx1_ASAP7_75t_R is
# a known cell; no other RVT cell is offered to the mappers.
set vtname {L LVT SL SLVT R RVT}
proc lib_files {vt} {
  set v [dict get $::vtname $vt]
  return [list \
    $::libdir/asap7sc7p5t_AO_${v}_SS_nldm_211120.lib \
    $::libdir/asap7sc7p5t_INVBUF_${v}_SS_nldm_220122.lib \
    $::libdir/asap7sc7p5t_OA_${v}_SS_nldm_211120.lib \
    $::libdir/asap7sc7p5t_SIMPLE_${v}_SS_nldm_211120.lib]
}
set seq_lvt $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set seq_rvt $libdir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt $logic_vt { lappend logic_libs {*}[lib_files $vt] }

foreach f [concat $logic_libs [list $seq_lvt $seq_rvt]] {
  read_liberty -lib -ignore_miss_func $f
}

# Cells the mappers must not use:
#   *xp* and *x1p*: the platform's weak cells (congestion);
#   SDF*, ICG*: scan flops come from the odb swap, clock gates from the RTL wrapper;
#   DFFHQx4, DFFLQx4: no scan twin, so they could not be swapped to SDFH/SDFL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach c $dont_use { lappend dont_use_args -dont_use $c }

# --- read and elaborate ------------------------------------------------------
set slang_args [list --top $top]
foreach i $incs { lappend slang_args -I $i }
foreach b $bboxes { lappend slang_args --blackboxed-module $b }
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

# --- coarse and fine synthesis, flat (black boxes stay instances) -------------
# Adders: Kogge-Stone carry look-ahead for $lcu; no FA/HA extraction (ASAP7's FAx1 is slow).
synth -top $top -flatten -run :fine -extra-map $flow/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -run fine: -extra-map $flow/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Keep register names: one wire per bit, and cells named after the wires they drive.
splitnets
yosys rename -wire t:\$_*DFF* t:\$_*DLATCH* t:\$*dff* t:\$*latch*

# --- flops: DFFHQNx1 (swappable to SDFHx1), async ones DFFASRHQNx1 -------------
dfflibmap -liberty $seq_lvt {*}$dont_use_args
opt

setundef -zero

# --- logic: ABC with the platform's delay script against the period ---------------
set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_L"
puts $fh "set_load 3.898"
close $fh
set abc_libs {}
foreach f $logic_libs { lappend abc_libs -liberty $f }
set ::env(TMPDIR) /tmp
abc -script $flow/scripts/abc_speed.script {*}$abc_libs {*}$dont_use_args \
    -constr $constr -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -o $out/synth_check.txt check
set stat_libs {}
foreach f [concat $logic_libs [list $seq_lvt $seq_rvt]] { lappend stat_libs -liberty $f }
tee -o $out/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp

# Black-box instances carry the RTL module's parameters from read_slang; the hardened block
# has none, and OpenSTA's Verilog reader takes no instance parameters: drop them.
if {[llength $bboxes]} {
  set fh [open $out/1_synth.v.tmp]
  set lines [split [read $fh] "\n"]
  close $fh
  set kept {}
  set skip ""
  set n 0
  foreach line $lines {
    if {$skip ne ""} {
      # the parameter list ends with "  ) INSTANCE (" on its own line
      if {[regexp {^(\s*)\) (.*)$} $line -> indent rest]} {
        lappend kept "$indent$skip $rest"
        set skip ""
        incr n
      }
      continue
    }
    if {[regexp {^\s*(\S+) #\($} $line -> type] && $type in $bboxes} {
      set skip $type
      continue
    }
    lappend kept $line
  }
  set fh [open $out/1_synth.v.tmp w]
  puts -nonewline $fh [join $kept "\n"]
  close $fh
  puts "black boxes [join $bboxes {, }]: parameters dropped on $n instances"
}
file rename -force $out/1_synth.v.tmp $out/1_synth.v
