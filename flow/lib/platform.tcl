set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc vt_tag {vt} {
    return [string map {LVT L RVT R SLVT SL} $vt]
}

proc liberty_files {corner vts} {
    global platform_dir
    set files {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc macro_liberty_files {masters} {
    global platform_dir
    set files {}
    foreach master $masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

proc lef_files {vts masters} {
    global platform_dir
    set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt $vts {
        lappend files $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
    }
    foreach master $masters {
        lappend files $platform_dir/lef/$master.lef
    }
    return $files
}

proc read_platform {corner} {
    global synth_vts macro_masters
    foreach lef [lef_files $synth_vts $macro_masters] {
        read_lef $lef
    }
    foreach lib [concat [liberty_files $corner $synth_vts] [macro_liberty_files $macro_masters]] {
        read_liberty $lib
    }
}
