# ---------------------------------------------------------------------------
# pin_order.mk : placed pin order tables of both levels
# ---------------------------------------------------------------------------

# Each table is read from a level's final database. Another database, and
# the run that made it, can be named on the command line.
TILE_PIN_ODB ?= $(BUILD)/tile/orfs/results/asap7/tile/base/6_final.odb
TOP_PIN_ODB  ?= $(BUILD)/top/orfs/results/asap7/top/base/6_final.odb
TILE_PIN_RUN ?=
TOP_PIN_RUN  ?=

.PHONY: pin-order pin-order-tile pin-order-top
pin-order: pin-order-tile pin-order-top

pin-order-tile:
	PIN_ORDER_LEVEL=tile PIN_ORDER_ODB=$(TILE_PIN_ODB) PIN_ORDER_RUN=$(TILE_PIN_RUN) \
	  PIN_ORDER_OUT=runs/tile/pin_order.rst openroad -no_init -exit scripts/pin_order.tcl

pin-order-top:
	PIN_ORDER_LEVEL=top PIN_ORDER_ODB=$(TOP_PIN_ODB) PIN_ORDER_RUN=$(TOP_PIN_RUN) \
	  PIN_ORDER_OUT=runs/top/pin_order.rst openroad -no_init -exit scripts/pin_order.tcl
