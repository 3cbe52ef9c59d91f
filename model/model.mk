# Reference model and test cases

# Keep the including makefile's default goal
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_CASES := workload seam edges extremes settings spacing

MODEL_BUILD := build/model
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c99 -O2 -Wall -Wextra -pedantic
MODEL_CORE := model/gambrel_model.c model/gambrel_model.h
MODEL_IO := model/case_file.c model/case_file.h
MODEL_TRIG_RTL := rtl/trig_table.v

.PHONY: model cases

# Build the tools
$(MODEL_BUILD)/check_model: model/check_model.c $(MODEL_CORE)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/check_model.c model/gambrel_model.c -lm

$(MODEL_BUILD)/gen_cases: model/gen_cases.c $(MODEL_CORE) $(MODEL_IO)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/gen_cases.c model/gambrel_model.c model/case_file.c -lm

$(MODEL_BUILD)/jetfind: model/jetfind.c $(MODEL_CORE) $(MODEL_IO)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/jetfind.c model/gambrel_model.c model/case_file.c -lm

model: $(MODEL_BUILD)/check_model $(MODEL_BUILD)/gen_cases $(MODEL_BUILD)/jetfind $(MODEL_TRIG_RTL)
	@echo "model: checking hand-computed values"
	$(MODEL_BUILD)/check_model

	@echo "model: comparing the trigonometric table with $(MODEL_TRIG_RTL)"
	@$(MODEL_BUILD)/jetfind -t \
		| awk 'NR > 1 && NR <= 19 { print $$1, "cos2", $$2, "sin2", $$3, "cos3", $$4, "sin3", $$5 }' \
		> $(MODEL_BUILD)/trig_model.txt
	@awk '/7.d[0-9]+ *:/ { line = $$0; gsub(/12.sd/, "", line); gsub(/7.d/, "", line); \
		gsub(/[:;=]/, " ", line); split(line, f, " "); \
		print f[1], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10] }' \
		$(MODEL_TRIG_RTL) > $(MODEL_BUILD)/trig_rtl.txt
	@diff $(MODEL_BUILD)/trig_model.txt $(MODEL_BUILD)/trig_rtl.txt \
		|| { echo "model: $(MODEL_TRIG_RTL) differs from the model's table"; exit 1; }
	@echo "model: the 18 table rows that the solver reads match"

	@echo "model: regenerating the cases into $(MODEL_BUILD)/cases"
	rm -rf $(MODEL_BUILD)/cases $(MODEL_BUILD)/replay
	mkdir -p $(MODEL_BUILD)/cases $(MODEL_BUILD)/replay
	$(MODEL_BUILD)/gen_cases $(MODEL_BUILD)/cases

	@echo "model: comparing them with tests/cases"
	@cd $(MODEL_BUILD)/cases && ls > ../generated.list
	@ls tests/cases | grep -E '^($(subst $() ,|,$(strip $(MODEL_CASES))))\.' > $(MODEL_BUILD)/committed.list || true
	@diff $(MODEL_BUILD)/generated.list $(MODEL_BUILD)/committed.list \
		|| { echo "model: the set of case files differs from tests/cases"; exit 1; }
	@for file in $$(cat $(MODEL_BUILD)/generated.list); do \
		cmp $(MODEL_BUILD)/cases/$$file tests/cases/$$file \
			|| { echo "model: tests/cases/$$file differs, run make cases"; exit 1; }; \
	done
	@echo "model: $$(wc -l < $(MODEL_BUILD)/generated.list) case files match"

	@echo "model: reading the committed cases back with jetfind"
	@for name in $(MODEL_CASES); do \
		$(MODEL_BUILD)/jetfind -x tests/cases/$$name > $(MODEL_BUILD)/replay/$$name.jets.hex || exit 1; \
		tail -n +2 tests/cases/$$name.jets.hex | cmp - $(MODEL_BUILD)/replay/$$name.jets.hex \
			|| { echo "model: jetfind disagrees with tests/cases/$$name.jets.hex"; exit 1; }; \
		if [ -f tests/cases/$$name.settings_alt.hex ]; then \
			$(MODEL_BUILD)/jetfind -x -s tests/cases/$$name.settings_alt.hex tests/cases/$$name \
				> $(MODEL_BUILD)/replay/$$name.jets_alt.hex || exit 1; \
			tail -n +2 tests/cases/$$name.jets_alt.hex | cmp - $(MODEL_BUILD)/replay/$$name.jets_alt.hex \
				|| { echo "model: jetfind disagrees with tests/cases/$$name.jets_alt.hex"; exit 1; }; \
		fi; \
		echo "model: $$name read back"; \
	done
	@echo "model: passed"

cases: $(MODEL_BUILD)/gen_cases
	@echo "cases: writing tests/cases"
	mkdir -p tests/cases
	$(MODEL_BUILD)/gen_cases tests/cases

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
