MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_BUILD := $(MODEL_ROOT)/build/model

MODEL_SOURCES := $(addprefix $(MODEL_ROOT)/model/, \
  records.cpp parser.cpp tables.cpp frames.cpp accounting.cpp onset.cpp scenarios.cpp checker.cpp registers.cpp \
  switch_model_dpi.cpp)
MODEL_HEADERS := $(MODEL_ROOT)/model/switch_model.h $(MODEL_ROOT)/model/switch_model_dpi.h
MODEL_LIBRARY := $(MODEL_BUILD)/libswitch_model.a

MODEL_CXX ?= g++
MODEL_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -I$(MODEL_ROOT)/model

# The DPI file is compiled against the simulator's own svdpi.h when Verilator
# is installed, so a prototype that drifts from it fails here first.
MODEL_VERILATOR_ROOT := $(shell verilator --getenv VERILATOR_ROOT 2>/dev/null)
ifneq ($(MODEL_VERILATOR_ROOT),)
MODEL_CXXFLAGS += -I$(MODEL_VERILATOR_ROOT)/include/vltstd
endif

MODEL_OBJECTS := $(patsubst $(MODEL_ROOT)/model/%.cpp,$(MODEL_BUILD)/%.o,$(MODEL_SOURCES))

MODEL_GOOD_CASES := $(addprefix $(MODEL_ROOT)/tests/cases/, \
  model_known_answers.txt frames_parse.txt model_forwarding.txt model_accounting.txt model_loopback.txt)
MODEL_BAD_CASES := $(addprefix $(MODEL_ROOT)/tests/cases/, \
  model_known_answers_bad.txt frames_parse_bad.txt model_forwarding_bad.txt model_accounting_bad.txt \
  model_loopback_bad.txt)

.PHONY: model-library model-test table-fill onset-table

model-library: $(MODEL_LIBRARY)

$(MODEL_BUILD)/%.o: $(MODEL_ROOT)/model/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIBRARY): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/model_test: $(MODEL_ROOT)/tests/unit/model_test.cpp $(MODEL_LIBRARY) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIBRARY) -o $@

$(MODEL_BUILD)/table_fill: $(MODEL_ROOT)/model/table_fill.cpp $(MODEL_LIBRARY) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIBRARY) -o $@

model-test: $(MODEL_BUILD)/model_test
	$(MODEL_BUILD)/model_test $(MODEL_GOOD_CASES) --expect-failure $(MODEL_BAD_CASES)

table-fill: $(MODEL_BUILD)/table_fill
	$(MODEL_BUILD)/table_fill 2000

$(MODEL_BUILD)/onset_table: $(MODEL_ROOT)/model/onset_table.cpp $(MODEL_LIBRARY) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIBRARY) -o $@

onset-table: $(MODEL_BUILD)/onset_table
	$(MODEL_BUILD)/onset_table
