# Release 1.6 top, layout: the released constraints and the read handshake's path into the
# framing flag
source [file join [file dirname [info script]] dms_top.layout.sdc]
source [file join [file dirname [info script]] dms_top_metal.handshake.sdc]
