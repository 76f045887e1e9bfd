# liberty at the slow and fast corners, every flavour
# the fast corner has a second, newer SIMPLE RVT file, so each group is read
# at the date the platform uses
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $vt_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/$bank_master.lib
  read_liberty -corner $corner $platform/lib/NLDM/$store_master.lib
}
source $platform/setRC.tcl
