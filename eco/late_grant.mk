# Functional ECO: a grant whose cut-off passes before its descriptor walk
# starts is not walked and sends its feedback at once, and a decision past
# its grant's cut-off is not expanded (specification, Late grants). It is
# made on a copy of the layout of the ECO new_data, whose patch comes first.
ECOS += late_grant
late_grant_PATCHES := eco/new_data.patch eco/late_grant.patch
late_grant_BASE := new_data
late_grant_PREFIX := eco2_

# The change reaches every register behind a grant's start, so the changed
# endpoints are found by comparing cones. The one new register follows the
# read stage's register of the same unit on its clock and scan chain.
late_grant_CHANGED := --changed --new-register 'u_desc_rmw.head_late$$_SDFF_PP0_=u_desc_rmw.read_last$$_SDFF_PP0_'

# cells that stay keep their places; the new ones fill the free sites
late_grant_KEEP_PLACES := 1
