# The project's constraints without port drivers, for the hand-off views and their check
# The top puts its own drivers in front of the block, so the views must not carry ours.

proc read_sdc_without_drivers {file args} {
    set ::clock_tree_built 1
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
    catch { read_sdc {*}$args $file } result options
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
    return -options $options $result
}
