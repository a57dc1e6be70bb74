# The scan twin inverts like the plain flop (QN is the complement of the selected input), so the
# function is unchanged and each chain inverts once a flop.

# SYNCHRONISERS
# A synchroniser is known by the name of its first stage; all registers under its instance stay plain.
set synchroniser_paths {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set register [string range $name [expr {[string last . $name] + 1}] end]
  foreach stage $synchroniser_stages {
    if {[string match $stage* $register]} {
      lappend synchroniser_paths [string range $name 0 [expr {[string last . $name] - 1}]]
    }
  }
}

proc in_synchroniser {name} {
  foreach path $::synchroniser_paths {
    if {[string match $path.* $name]} {
      return 1
    }
  }
  return 0
}

# SWAP
set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  if {[in_synchroniser $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  incr swapped
}

# A flop without a twin, such as one with an asynchronous reset, would be left off the chains.
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![in_synchroniser [$inst getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

puts "scan swap: $swapped flops swapped, [llength $kept] synchroniser flops kept in [llength $synchroniser_paths] synchronisers"
if {[llength $synchroniser_paths] == 0} {
  error "no synchroniser found by the names $synchroniser_stages"
}
