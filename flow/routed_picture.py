import pya

# gds, png and lyp come from klayout's -rd options
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 800)
print(f"routed_picture: {png} from {gds}")
