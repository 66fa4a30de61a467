# Before the top's global route and its timing repair: the constraints again, and no buffer removal.
source [file join [file dirname [file normalize [info script]]] .. common constraints.tcl]

# Sign-off asks for a buffer between every port and the logic. The repair after global route may take a
# port's buffer out to win setup, and in the rebuild of commit d59152b it took the one of dec_msg_valid0
# (its buffer stood after the clock tree and was gone after global route), so this stage's repair keeps
# every buffer, as the repairs after placement and after detailed routing already do.
set ::env(SKIP_BUFFER_REMOVAL) 1
