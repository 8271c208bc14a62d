set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# every flop to its scan twin
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^sg13g2_(dfrbpq?_[12])$} [$master getName] {sg13g2_s\1} twin_name]} continue
  set name [$inst getName]

  # the twin keeps the name, so the register still matches its RTL
  set scan [odb::dbInst_create $block [$db findMaster $twin_name] "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
utl::info FLW 910 "$swapped flops swapped to their scan twins, scan inputs left for stitching"
