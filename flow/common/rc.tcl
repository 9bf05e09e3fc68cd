# WIRES
# Layer and wire parasitics of the platform, for estimates before extraction.
source [file join $::env(PLATFORM_DIR) setRC.tcl]
