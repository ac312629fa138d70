# HAND-OFF VIEWS OF RELEASE 1.1
# The view rules run again on the layout of make eco-ofs, with every built
# file and check in folders of its own. That layout is read as make eco-ofs
# left it, and is not rebuilt here, because a stale time stamp would start
# the whole ECO again.
OFS_VIEW_LAYOUT = $(OFS_ECO)
OFS_VIEWS = $(OFS)/views
OFS_VIEW_TARGETS = views-ofs views-commit-ofs check-views-ofs check-views-case-ofs

.PHONY: $(OFS_VIEW_TARGETS)

$(OFS_VIEW_TARGETS):
	$(MAKE) --no-print-directory $(@:%-ofs=%) VIEW_LAYOUT=$(OFS_VIEW_LAYOUT) VIEWS=$(OFS_VIEWS) VIEW_COMMIT_DIR=views/1.1
