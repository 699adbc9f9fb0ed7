set platform $::env(PLATFORM_DIR)
set vt_list $::env(VT_LIST)
set flop_vt $::env(FLOP_VT)
set flop_suffix [string map {SLVT SL LVT L RVT R} $flop_vt]

proc cell_libraries {corner} {
  set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set files {}
  foreach vt $::vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set name $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $release $group].lib
      if {$group ne "SEQ"} {
        append name .gz
      }
      lappend files $name
    }
  }
  return $files
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_list {
  string cat $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
}]
set icg_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
