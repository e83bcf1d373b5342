# RELEASES
# A release is a commit. make release-build RELEASE=<commit> checks that commit out in a work tree of its own
# under the build folder and runs that commit's own make targets in it, with its own build folder. The targets
# and the routed DEFs to compare for each release are listed below; the checksums are those recorded in the
# release list (runs/release.rst) for the run named there. The commit's make starts from a clean environment, so
# that none of this make's exported variables reaches it.
#   1.2 (1a89d95): the 1.1 layouts of both levels and the metal-only ECO of both, through the ECO'd routed DEFs;
#   the 1.1 top comes before the top's ECO, since the ECO'd lane's views are compared with the 1.1 lane's.
#   Recorded for C-7: 1.1 lane 9526d4554f2a6bedcfeac498b1d4b3fa, 1.1 top bde928951a2eb9a11bc0126e56039415.
#   2.0 (5c1b160): both levels through the top's routed ECO, with 4 threads as in run F-3. Recorded for F-3: lane
#   cc7d055bc749960fc32b239a465bc039, top 659e1d93810c56d12f33a08d2fbbc1b2.
#   2.1 (1d62e57): both levels through the top's routed ECO, with 4 threads as in run F-4. Recorded for F-4: lane
#   0a20eb0a3e31de481515453ecfc4db18, top 440494287eb67c9d361b1d3aacaf07ce.
RELEASE ?= 1a89d95
RELEASE_DIR = $(BUILD_DIR)/release/$(RELEASE)
RELEASE_TARGETS_1a89d95 := svr_lane-eco1 svr-route svr-eco1
RELEASE_DEFS_1a89d95 := svr_lane/stages/6_final.def=9526d4554f2a6bedcfeac498b1d4b3fa \
  svr/stages/6_final.def=bde928951a2eb9a11bc0126e56039415
RELEASE_OUTPUTS_1a89d95 := eco1/svr_lane/stages/6_final.def eco1/svr/stages/6_final.def
RELEASE_TARGETS_5c1b160 := svr_lane-route svr-route
RELEASE_DEFS_5c1b160 := svr_lane/stages/6_final.def=cc7d055bc749960fc32b239a465bc039 \
  svr/stages/6_final.def=659e1d93810c56d12f33a08d2fbbc1b2
RELEASE_OUTPUTS_5c1b160 := svr_lane/stages/6_final.gds svr/stages/6_final.gds
RELEASE_TARGETS_1d62e57 := svr_lane-route svr-route
RELEASE_DEFS_1d62e57 := svr_lane/stages/6_final.def=0a20eb0a3e31de481515453ecfc4db18 \
  svr/stages/6_final.def=440494287eb67c9d361b1d3aacaf07ce
RELEASE_OUTPUTS_1d62e57 := svr_lane/stages/6_final.gds svr/stages/6_final.gds

.PHONY: release-build
release-build:
	@test -n "$(RELEASE_TARGETS_$(RELEASE))" || { echo "release-build: no targets listed for $(RELEASE)"; exit 1; }
	mkdir -p $(BUILD_DIR)/release
	if [ -d $(RELEASE_DIR)/tree ]; then git -C $(RELEASE_DIR)/tree checkout -q --detach $(RELEASE); \
	else git worktree prune && git worktree add --detach $(RELEASE_DIR)/tree $(RELEASE); fi
	test "$$(git -C $(RELEASE_DIR)/tree rev-parse HEAD)" = "$$(git rev-parse $(RELEASE)^{commit})"
	test -z "$$(git -C $(RELEASE_DIR)/tree status --porcelain)"
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" TMPDIR=/tmp \
	  $(MAKE) -C $(RELEASE_DIR)/tree --no-print-directory MAKEFLAGS= BUILD_DIR=$(abspath $(RELEASE_DIR))/build \
	  THREADS=$(THREADS) $(RELEASE_TARGETS_$(RELEASE))
	@status=0; for pair in $(RELEASE_DEFS_$(RELEASE)); do \
	  file=$${pair%%=*}; want=$${pair#*=}; got=$$(md5sum < $(RELEASE_DIR)/build/$$file | cut -c1-32); \
	  if [ "$$got" = "$$want" ]; then echo "release $(RELEASE): $$file $$got equals the recorded checksum"; \
	  else echo "release $(RELEASE): $$file $$got differs from the recorded $$want"; status=1; fi; \
	done; \
	for file in $(RELEASE_OUTPUTS_$(RELEASE)); do \
	  echo "release $(RELEASE): $$file $$(md5sum < $(RELEASE_DIR)/build/$$file | cut -c1-32)"; done; \
	exit $$status
