# Settings of laypnr's own for the array top's layout stages, which the flow
# sources from LAYOUT_SETTINGS. They are kept in the database.

# Repair otherwise buffers every net into or over a hardened block to an edge
# rate that laypnr derives from crosstalk, which no sign-off limit asks for.
# At the top that took 26,778 buffers at global routing, and the strips
# overflowed.
set_signoff_parts -noise_cures 0
