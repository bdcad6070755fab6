# ----------------------------------------------------------------------------
# release_1_6.tcl
# Layout settings of release 1.6, after flow/settings.tcl
# ----------------------------------------------------------------------------

# Release 1.5's settings, pins and repair margins
source [file join $repo_dir flow/release_1_5.tcl]
