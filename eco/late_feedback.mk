# Functional ECO: every grant in grant_q is watched for its cut-off, a late
# grant sends its word without a grant slot, a walk ends at its grant's
# cut-off, and closes are served round-robin (specification, Late grants and
# Feedback bound). It is made on a copy of the layout of the ECO late_grant,
# whose patches come first.
ECOS += late_feedback
late_feedback_PATCHES := eco/new_data.patch eco/late_grant.patch eco/late_feedback.patch
late_feedback_BASE := late_grant
late_feedback_PREFIX := eco3_

# The new registers keep their enable multiplexers in synthesis, so that
# every clock gate of the layout still drives the registers that it drove.
late_feedback_UNGATED := u_grant_q.mark* u_desc_rmw.skip_* u_desc_rmw.walk_new* u_fb_build.stage_* \
    u_fb_build.late_* u_cbg_track.rec_last*

# The changed endpoints are found by their cones. The new registers are
# dealt out over registers of their own unit on an ungated clock, a few to
# each, so that they share the clock leaves near them and the scan chains.
late_feedback_CHANGED := --changed \
    --new-register 'u_fb_build.late_*=u_fb_build.slot_timeout*' \
    --new-register 'u_fb_build.*=u_fb_build.slot_tokens*' \
    --new-register 'u_desc_rmw.*=u_desc_rmw.*' \
    --new-register 'u_grant_q.*=u_grant_q.*' \
    --new-register 'u_cbg_track.*=u_cbg_track.seen*'

# cells that stay keep their places; the new ones fill the free sites
late_feedback_KEEP_PLACES := 1

# A layout left 366 routing violations around the grant queue and the
# feedback builder after one call of the detailed router, so routing goes on
# from its wires while any are left.
late_feedback_HOOKS := flow/part/route_until_clean.tcl
