# laypnr cures nets that switching neighbours may throw, which no limit of
# the sign-off asks for. On the top's global routes the cures added 14,660
# buffers and left setup at -80 ps and hold at -15 ps, against -41 ps and
# +10 ps without them, so they are off. The setting is kept in the
# database for the later stages.
set_signoff_parts -noise_cures 0
