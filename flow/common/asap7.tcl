set platform $::env(FLOW_HOME)/platforms/asap7
set vts $::env(ASAP7_USE_VT)
set vt_tags {LVT L RVT R SLVT SL}

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

source $platform/liberty_suppressions.tcl

# The fast RVT library adds non-unate XOR arcs beside the unate ones that
# both corners share, and OpenSTA warns on each.
suppress_message STA 1111

define_corners slow fast
foreach vt $vts {
  foreach {corner kit} {slow SS fast FF} {
    foreach group {AO_VT_KIT_nldm_211120.lib.gz INVBUF_VT_KIT_nldm_220122.lib.gz OA_VT_KIT_nldm_211120.lib.gz
                   SIMPLE_VT_KIT_nldm_211120.lib.gz SEQ_VT_KIT_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt KIT $kit] $group]
    }
  }
}

# the first threshold flavour gives flops, clock buffers, ties and taps
set primary_tag [dict get $vt_tags [lindex $vts 0]]

# cells the platform keeps out, and DFFHQx4, which has no scan twin; each
# stage sets them once its design is loaded
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set_thread_count $::env(THREADS)
