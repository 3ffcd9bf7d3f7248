# Pictures of release 1.2 for the run records

.PHONY: eco1-image
# Layout picture of release 1.2, with the cells that release 1.1 lacks highlighted
eco1-image: $(ECO1_STAMPS)/final.done
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(ECO1_FINAL_ODB) IMAGE_START_ODB=$(RESULTS)/6_final.odb IMAGE_WIDTH=500 \
	  IMAGE_FILE=$(PROJECT_DIR)/runs/kakamega_ifp_eco1_layout.png \
	  openroad -threads 1 -no_splash -exit $(PROJECT_DIR)/eco/eco1_image.tcl
