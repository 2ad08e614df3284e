HANDOFF := build/handoff
HANDOFF_BLOCKS := prp_part prp_top
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pg.v \
  $(foreach corner,ss tt ff,_$(corner).lib _$(corner).spef) .func.sdc .shift.sdc)
HANDOFF_FILES := $(foreach block,$(HANDOFF_BLOCKS),$(call handoff_files,$(block)))
HANDOFF_LIB := flow/lib/handoff.tcl flow/lib/read.tcl

.PHONY: handoff

# One OpenROAD session per block and corner, with its log, run time and peak memory under
# build/handoff/logs, so that nothing is written beside the final databases.
# Arguments: block, corner, views to write.
define handoff_stage
	@mkdir -p $(HANDOFF)/logs
	@echo "openroad: $(1) handoff $(2)"
	@BLOCK=$(1) CORNER=$(2) VIEWS="$(3)" /usr/bin/time -f "handoff $(1) $(2) %e s %M kB" \
	  -o $(HANDOFF)/logs/$(1)_$(2).time \
	  $(OPENROAD) -exit -no_init -no_splash flow/lib/handoff.tcl \
	  > $(HANDOFF)/logs/$(1)_$(2).log 2>&1 || { tail -n 30 $(HANDOFF)/logs/$(1)_$(2).log; exit 1; }
	@cat $(HANDOFF)/logs/$(1)_$(2).time
endef

# COPIES OF THE FINAL STAGE
# The netlist with supply pins and the slow extraction are written by the final stage beside
# its database, which is the output that make knows, so they follow the database's content.
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(call content,build/$(1)/final.gds)
	@mkdir -p $$(@D)
	cp build/$(1)/final.gds $$@

$(HANDOFF)/$(1)/$(1).v: $(call content,build/$(1)/final.v)
	@mkdir -p $$(@D)
	cp build/$(1)/final.v $$@

$(HANDOFF)/$(1)/$(1)_pg.v: $(call content,build/$(1)/final.odb)
	@mkdir -p $$(@D)
	cp build/$(1)/final_pg.v $$@

$(HANDOFF)/$(1)/$(1)_ss.spef: $(call content,build/$(1)/final.odb)
	@mkdir -p $$(@D)
	cp build/$(1)/final_ss.spef $$@

$(HANDOFF)/$(1)/$(1).%.sdc: $(call content,constraints/$(1).%.sdc)
	@mkdir -p $$(@D)
	cp constraints/$(1).$$*.sdc $$@
endef

$(foreach block,$(HANDOFF_BLOCKS),$(eval $(call handoff_copies,$(block))))

# PARTITION
# The abstract and the timing views are the ones that the top was built with.
$(HANDOFF)/prp_part/prp_part.lef: $(call content,build/prp_part/prp_part.lef)
	@mkdir -p $(@D)
	cp build/prp_part/prp_part.lef $@

$(HANDOFF)/prp_part/prp_part_%.lib: $(call content,build/prp_part/prp_part_%.lib)
	@mkdir -p $(@D)
	cp build/prp_part/prp_part_$*.lib $@

$(HANDOFF)/prp_part/prp_part_tt.spef: $(call content,build/prp_part/final.odb $(HANDOFF_LIB))
	$(call handoff_stage,prp_part,TT,spef)

$(HANDOFF)/prp_part/prp_part_ff.spef: $(call content,build/prp_part/final.odb $(HANDOFF_LIB))
	$(call handoff_stage,prp_part,FF,spef)

# TOP
# Each corner's session reads the partition's view of that corner.
TOP_VIEW_INPUTS := build/prp_top/final.odb constraints/prp_top.func.sdc $(HANDOFF_LIB)

$(HANDOFF)/prp_top/prp_top.lef $(HANDOFF)/prp_top/prp_top_ss.lib &: \
  $(call content,$(TOP_VIEW_INPUTS) build/prp_part/prp_part_ss.lib)
	$(call handoff_stage,prp_top,SS,lef lib)

$(HANDOFF)/prp_top/prp_top_tt.lib $(HANDOFF)/prp_top/prp_top_tt.spef &: \
  $(call content,$(TOP_VIEW_INPUTS) build/prp_part/prp_part_tt.lib)
	$(call handoff_stage,prp_top,TT,lib spef)

$(HANDOFF)/prp_top/prp_top_ff.lib $(HANDOFF)/prp_top/prp_top_ff.spef &: \
  $(call content,$(TOP_VIEW_INPUTS) build/prp_part/prp_part_ff.lib)
	$(call handoff_stage,prp_top,FF,lib spef)

# MANIFEST
# No manifest is written while a file is missing or empty, and the target checks every file
# against it on each call, so a file changed or emptied later fails too.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	@for file in $^; do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	{ echo "# commit $$(git rev-parse HEAD)"; \
	  git diff --quiet HEAD || echo "# local changes in $$(git diff --name-only HEAD | wc -l) tracked files"; \
	  echo "# run $$(realpath build)"; \
	  for block in $(HANDOFF_BLOCKS); do echo "# $$block from $$(realpath build/$$block)"; done; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^); } > $@.partial
	mv $@.partial $@
	@head -n 5 $@

handoff: $(HANDOFF)/manifest.txt
	@cd $(HANDOFF) && sha256sum --quiet --strict -c manifest.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
