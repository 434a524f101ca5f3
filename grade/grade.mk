# 1.25 GHZ GRADE
# The grade is built in a tree of its own under build/grade/src: the files
# of GRADE_REV, both released patches as the ECOs apply them, the grade's
# RTL patch if there is one, and then the files under grade/tree copied
# over their released namesakes. The released Makefile runs in that tree,
# with its build folder in build/grade/build, so the grade's databases keep
# the released level names piu_part and piu.

GRADE_REV ?= HEAD
GRADE_DIR := build/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_BUILD := $(GRADE_DIR)/build
GRADE_PATCHES := eco/requant.patch eco/marker.patch $(wildcard grade/rtl.patch)
GRADE_OVERLAY := $(sort $(shell find grade/tree -type f))
GRADE_MAKE = $(MAKE) -C $(GRADE_SRC) -f Makefile NUM_THREADS=$(NUM_THREADS)

.PHONY: grade-src

# TREE
# A checkout without git history (an exported copy) lays the tree from its
# own files instead of GRADE_REV's.
GRADE_GIT := $(shell git rev-parse --verify -q $(GRADE_REV) > /dev/null 2>&1 && echo yes)
ifeq ($(GRADE_GIT),yes)
grade_files = git ls-tree -r $(GRADE_REV) -- $(ECO_TREE)
grade_export = git archive $(GRADE_REV) | tar -x -C $(1)
else
grade_files = find $(ECO_TREE) -type f -print0 | sort -z | xargs -0 sha256sum
grade_export = tar -c --exclude=./build --exclude=./.git . | tar -x -C $(1)
endif

$(GRADE_DIR)/stamps/src: FORCE
	$(call stamp_of,$(grade_files) && sha256sum $(GRADE_PATCHES) $(GRADE_OVERLAY))

# A run in the tree holds its lock, and a new tree is never laid under it.
$(GRADE_SRC)/.grade_key: $(GRADE_DIR)/stamps/src
	+@mkdir -p $(GRADE_DIR); flock -n -x $(GRADE_DIR)/tree.lock true \
	  || { echo "$(GRADE_SRC) is in use by a run and its files have changed" >&2; exit 1; }
	+rm -rf $(GRADE_SRC) $(GRADE_SRC).new
	+mkdir -p $(GRADE_SRC).new $(GRADE_BUILD)
	+$(call grade_export,$(GRADE_SRC).new)
	+for patch in $(GRADE_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC).new -i $(abspath $$patch) || exit 1; \
	done
	+cp -r grade/tree/. $(GRADE_SRC).new/
	+ln -s $(abspath $(GRADE_BUILD)) $(GRADE_SRC).new/build
	+cp $< $(GRADE_SRC).new/.grade_key
	+mv $(GRADE_SRC).new $(GRADE_SRC)

grade-src: $(GRADE_SRC)/.grade_key

# TARGETS OF THE TREE
# make grade-TARGET runs the released Makefile's TARGET in the grade's tree,
# with DESIGN and other settings from this command line.
grade-%: $(GRADE_SRC)/.grade_key
	+flock -s $(GRADE_DIR)/tree.lock $(GRADE_MAKE) $*

# CI
# The grade's top-level bench under the sign-off command, in the tree. The
# lock is compared by the released bench run from the project's root; the
# tree holds the patched bench and cases, which differ from the lock.
.PHONY: ci-1250
ci: ci-1250

ci-1250: $(GRADE_SRC)/.grade_key
	cd $(GRADE_SRC) && signoff run $(abspath signoff/piu_1250.toml) --only lock,design,bench \
	  --out $(abspath $(GRADE_BUILD))/signoff/bench_piu_1250

# SIGN-OFF
# Both grade levels to GDS in the tree, the sign-off command on each from
# the tree, and the grade's own checks there. Each level's exit status is
# kept in GRADE_BUILD/signoff/LEVEL.rc, and the target fails at the end
# unless both levels and every own check passed. RECORD=1 renews the
# tree's runs/signoff.csv, whose grade rows are then copied into
# runs/signoff.csv.
GRADE_LEVELS := piu_part_1250 piu_1250
GRADE_SIGNOFF := $(abspath $(GRADE_BUILD))/signoff
GRADE_OWN_CHECKS := check-final-piu_part check-final-piu check-slvt-piu_part check-slvt-piu \
  check-scan-piu_part check-scan-piu check-xprop flat-timing test-depth

.PHONY: signoff-1250 signoff-piu_part_1250 signoff-piu_1250 own-checks-1250 gds-1250

signoff-1250: signoff-piu_part_1250 signoff-piu_1250 own-checks-1250 release-diff
	@for level in $(GRADE_LEVELS); do \
	  rc=$$(cat $(GRADE_SIGNOFF)/$$level.rc 2>/dev/null || echo missing); \
	  echo "signoff $$level: exit status $$rc"; test "$$rc" = 0 || failed=1; \
	done; test -z "$$failed"

gds-1250: $(GRADE_SRC)/.grade_key
	+flock -s $(GRADE_DIR)/tree.lock $(GRADE_MAKE) build/piu_part/6_final.gds build/piu/6_final.gds

# $(1) level as the released configurations name it, $(2) grade level
define grade_signoff
	@mkdir -p $(GRADE_SIGNOFF); rm -f $(GRADE_SIGNOFF)/$(2).rc
	cd $(GRADE_SRC) && flock -s $(abspath $(GRADE_DIR))/tree.lock signoff run $(abspath signoff/$(2).toml) \
	  --out $(GRADE_SIGNOFF)/$(2) $(SIGNOFF_FLAGS); echo $$? > $(GRADE_SIGNOFF)/$(2).rc
	$(if $(RECORD),python3 grade/record.py $(2) $(GRADE_SRC)/runs/signoff.csv runs/signoff.csv)
endef

signoff-piu_part_1250: gds-1250
	$(call grade_signoff,piu_part,piu_part_1250)

# The top's run reads the partition's verdict, so the partition goes first.
signoff-piu_1250: gds-1250 signoff-piu_part_1250
	$(call grade_signoff,piu,piu_1250)

own-checks-1250: gds-1250
	+flock -s $(GRADE_DIR)/tree.lock $(GRADE_MAKE) -k $(GRADE_OWN_CHECKS)

# RELEASE 1.2 UNCHANGED
# Every file of the release commit that a build, check or configuration of
# release 1.2 can read must be as released: all of them but the documents
# and run records. The interface specification, which the design files
# name, is compared with its corrected text (RELEASE_1_2_SPEC), which
# states release 1.2's behaviour where the released text was wrong or
# silent. The sign-off record also holds the grade's rows, so only the
# rows of release 1.2's six configurations are compared there, against the
# commit that recorded the release run's figures.
RELEASE_1_2_RECORD := 021f45e
space := $(subst ,, )
RELEASE_1_2_NAMES := piu_part piu piu_part_eco piu_eco piu_part_metal_eco piu_metal_eco
RELEASE_1_2 := 7dac8c8
RELEASE_1_2_SPEC := 44a6bb2
.PHONY: release-diff

release-diff:
	@files=$$(git ls-tree -r --name-only $(RELEASE_1_2) | grep -Ev '^(doc/|runs/|README\.md$$|\.ci/)'); \
	  count=$$(echo "$$files" | wc -l); \
	  changed=$$(git diff --name-only $(RELEASE_1_2) -- $$files); \
	  if [ -n "$$changed" ]; then echo "changed since release 1.2:"; echo "$$changed"; exit 1; fi; \
	  echo "release 1.2: $$count files unchanged against $(RELEASE_1_2)"
	@git diff --quiet $(RELEASE_1_2_SPEC) -- doc/interface.rst \
	  || { echo "doc/interface.rst changed since its correction $(RELEASE_1_2_SPEC)"; exit 1; }; \
	  echo "release 1.2: doc/interface.rst unchanged against $(RELEASE_1_2_SPEC)"
	@pattern='^($(subst $(space),|,$(RELEASE_1_2_NAMES))),'; \
	  rows=$$(git show $(RELEASE_1_2_RECORD):runs/signoff.csv | grep -Ec "$$pattern"); \
	  test "$$rows" -gt 0 || { echo "no release 1.2 rows in runs/signoff.csv at $(RELEASE_1_2_RECORD)"; exit 1; }; \
	  diff <(git show $(RELEASE_1_2_RECORD):runs/signoff.csv | grep -E "$$pattern") <(grep -E "$$pattern" runs/signoff.csv) \
	    || { echo "release 1.2's rows of runs/signoff.csv changed"; exit 1; }; \
	  echo "release 1.2: $$rows rows of runs/signoff.csv unchanged"

# HAND-OFF
# The released hand-off in the tree, from the grade's own partition (the
# grade has no ECO partition) and with no metal ECO set, into
# GRADE_BUILD/handoff.
.PHONY: handoff-1250

handoff-1250: gds-1250
	+flock -s $(GRADE_DIR)/tree.lock $(GRADE_MAKE) handoff HANDOFF_PART_DIR=build/piu_part HANDOFF_METAL_DIR=

# PICTURES
# Each level's final layout drawn at 700 px and reduced to 480 px and 16
# colours for runs/, where a full-size drawing would be over a megabyte.
.PHONY: pictures-1250

pictures-1250: gds-1250
	@mkdir -p $(GRADE_BUILD)/pictures
	for level in piu_part piu; do \
	  (cd $(GRADE_SRC) && DESIGN=$$level BUILD_DIR=build/$$level PICTURE_WIDTH=700 \
	    PICTURE_OUT=$(abspath $(GRADE_BUILD))/pictures/$$level.png \
	    $(OPENROAD) $(abspath grade/picture.tcl)) > $(GRADE_BUILD)/pictures/$$level.log 2>&1 || exit 1; \
	  convert $(GRADE_BUILD)/pictures/$$level.png -resize 480x -colors 16 runs/$${level}_1250_final.png || exit 1; \
	done
