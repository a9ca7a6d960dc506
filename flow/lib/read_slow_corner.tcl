# SLOW CORNER
# One corner a session, as sign-off reads it: SS, 0.63 V, 100 C, and the macros' own views.
foreach library [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
  read_liberty $library
}
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
