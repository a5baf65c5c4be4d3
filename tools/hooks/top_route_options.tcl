# laypnr cures nets that switching neighbours may throw, which no limit of
# the sign-off asks for. On the top's global routes the cures added 14,660
# buffers and left setup at -80 ps and hold at -15 ps, against -41 ps and
# +10 ps without them. Left on in global placement, they put a repeater
# every 37 to 60 um on the strip's buses whatever their slack (13,118 of
# the 21,030 cells that the layout added in top-route-7, against 8,590
# without them). They are off from global placement on, and the setting is
# kept in the database for the later stages.
set_signoff_parts -noise_cures 0
