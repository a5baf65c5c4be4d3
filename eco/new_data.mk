# Functional ECO: a grant of new data flushes every CBG that it carries
# (specification, Descriptor read-modify-write). The frozen partition keeps
# its database, and the change is made on a copy of its routed layout.
ECOS += new_data
new_data_PATCHES := eco/new_data.patch
new_data_BASE :=
new_data_PREFIX := eco_

# registers whose inputs the patch changes, by their names after it, and
# the frozen layout's names of those that the patch renames
new_data_REGISTERS := u_desc_rmw.walk_flush_all$$_DFFE_PP_
new_data_RENAMES := u_desc_rmw.walk_cbgfi$$_DFFE_PP_=u_desc_rmw.walk_flush_all$$_DFFE_PP_
