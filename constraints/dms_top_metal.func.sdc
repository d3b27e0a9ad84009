# Release 1.6 top, functional mode: the released constraints and the read handshake's path
# into the framing flag
source [file join [file dirname [info script]] dms_top.func.sdc]
source [file join [file dirname [info script]] dms_top_metal.handshake.sdc]
