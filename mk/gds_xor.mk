PYTHON_EXE ?= /opt/eda/bin/python
XOR_TIMEOUT = 1800

.PHONY: gds-xor gds-xor-case

# LAYOUT COMPARISON
# XOR of GDS_A and GDS_B on every layer of their flattened top cell, and
# their cell lists, with the table in XOR_DIR/xor.txt.
gds-xor:
	@test -n "$(GDS_A)" || { echo "gds-xor: set GDS_A to the first layout"; exit 1; }
	@test -n "$(GDS_B)" || { echo "gds-xor: set GDS_B to the second layout"; exit 1; }
	@test -n "$(XOR_DIR)" || { echo "gds-xor: set XOR_DIR to the folder of the report"; exit 1; }
	timeout $(XOR_TIMEOUT) $(PYTHON_EXE) scripts/gds_xor.py $(GDS_A) $(GDS_B) $(XOR_DIR)

# One Metal2 shape of the top cell moved by 0.5 um in a copy of GDS_A. The
# copy is written anew, so every other layer must still compare equal.
gds-xor-case:
	@test -n "$(GDS_A)" || { echo "gds-xor-case: set GDS_A to the layout to copy"; exit 1; }
	@test -n "$(XOR_DIR)" || { echo "gds-xor-case: set XOR_DIR to the folder of the report"; exit 1; }
	@mkdir -p $(XOR_DIR)/case
	SOURCE_GDS=$(GDS_A) CASE_GDS=$(XOR_DIR)/case/moved.gds $(PYTHON_EXE) tests/cases/gds_xor_moved_shape.py
	-timeout $(XOR_TIMEOUT) $(PYTHON_EXE) scripts/gds_xor.py $(GDS_A) $(XOR_DIR)/case/moved.gds $(XOR_DIR)/case \
		> $(XOR_DIR)/case/xor.log 2>&1
	@$(call caught,$(XOR_DIR)/case/xor.log,^FAIL: layer Metal2.drawing (10/0) differs)
	@grep -q '^GDS XOR: [0-9]* layers compared, 1 differ$$' $(XOR_DIR)/case/xor.log \
		|| { echo "gds-xor-case: layers other than Metal2 differ, see $(XOR_DIR)/case/xor.txt"; exit 1; }
