# The input buffer's initial credit count loses its reset, so in_credit turns unknown once
# MAP_ENABLE is set.
/initial_credits <= IN_CREDITS\[2:0\];/d
