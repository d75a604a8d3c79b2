source flow/dessiatine/setup.tcl

# SOURCES
# The patched file list comes from the level's design file through the make file.
if {![info exists ::env(RTL_FILES)] || $::env(RTL_FILES) eq ""} {
  error "RTL_FILES is empty, run the flow with make BLOCK=dessiatine_eco1"
}
set rtl_files $::env(RTL_FILES)
