# Release 1.1, functional ECO sticky_lanes: STICKY names the lanes of a loss of lock.
#
# The released RTL, bench and model stay as they are. The patches in eco/sticky_lanes/ are applied to a copy in
# build/eco/sticky_lanes/src, which the ECO's synthesis, benches and sign-off configuration read.

STICKY_DIR = eco/sticky_lanes
STICKY_WORK = build/eco/sticky_lanes
STICKY_SRC = $(STICKY_WORK)/src
STICKY_PATCHES = $(sort $(wildcard $(STICKY_DIR)/*.patch))
# What the patches may touch, copied from the released tree first
STICKY_BASE_FILES = $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v tb/*.mk tb/models/*.v model/*.py))

.PHONY: sticky-src
sticky-src: $(STICKY_SRC)/.applied

# The copy is made again whenever a patch or a released file changes
$(STICKY_SRC)/.applied: $(STICKY_PATCHES) $(STICKY_BASE_FILES) $(STICKY_DIR)/sticky_lanes.mk
	rm -rf $(STICKY_SRC)
	mkdir -p $(STICKY_SRC)
	cp --parents $(STICKY_BASE_FILES) $(STICKY_SRC)/
	for patch in $(STICKY_PATCHES); do \
	  echo "applying $$patch"; patch -s -p1 -d $(STICKY_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
