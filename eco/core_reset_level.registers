# Registers whose next state the patch changes, by name without the cell suffix
u_cdc.u_sync_fabric.stage1[5]
u_cdc.u_sync_fabric.sync_out[5]
